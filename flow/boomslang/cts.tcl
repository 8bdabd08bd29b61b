# Top level clock tree and repair after it

source flow/load.tcl
estimate_parasitics -placement

# Estimate clock wires on the layer that carries the tree
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees along the spine to the slew limit at the slow corner
# Each partition's model gives its own insertion delay, so the tree reaches the
# partition's clock pin that much earlier than the spine's registers, and the
# registers on both sides of every partition port are clocked together.
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
read_constraints
set_max_transition $clock_max_slew -clock_path [all_clocks]
set_propagated_clock [all_clocks]

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

# Report the clock arrival at each partition against the spine's registers
# A partition's pin should lead the registers by the partition's insertion delay.
set register_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "cts: %d registers on core_clk, mean clock arrival %.1f ps" [llength $register_arrivals] $register_mean]
foreach inst [get_cells -filter "ref_name == $partition_master"] {
    set pin [get_pins [get_full_name $inst]/$clock_pin]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "cts: %s clock pin at %.1f ps, %.1f ps ahead of the registers" \
        [get_full_name $inst] $arrival [expr {$register_mean - $arrival}]]
}

# Repair setup at the slow corner, then hold at both
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize and check
detailed_placement
check_placement -verbose
check_supplies

# Report timing at both corners
estimate_parasitics -placement
check_constraints
report_stage_timing
save_stage

# Top level clock tree and repair after it

source flow/load.tcl
source flow/scan_chains.tcl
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
# The delays of scan_en are added to each other for its two clocks, so the
# ones read before the tree, counted from an ideal clock edge, would stay
# beside the new ones and ask for hold buffers on every scan enable pin.
# They are removed first.
unset_input_delay -clock core_clk [get_ports $scan_enable_port]
unset_input_delay -clock ring_clk [get_ports $scan_enable_port]
set ::clock_tree_built 1
read_constraints
set_max_transition $clock_max_slew -clock_path [all_clocks]
set_propagated_clock [all_clocks]

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

# Tell flops that may not end a segment
proc feeds_partition {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [feeds_partition [[$inst findITerm Y] getNet]]} {
            return 1
        }
    }
    return 0
}
proc poor_end {inst} {
    return [expr {[first_stage $inst] || [feeds_partition [[$inst findITerm QN] getNet]]}]
}

# Reorder the scan chains along the clock tree
# Global placement stitched the chains by place, before the tree existed, so
# neighbours in a chain often hang on different gated branches. The skew and
# the derate between those branches then ask for a hold buffer on most shift
# paths at the fast corner. Each segment, between the scan pins and the
# partitions, is put in the order of the tree's branches.
order_chains_along_tree poor_end
estimate_parasitics -placement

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

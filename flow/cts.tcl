# Clock tree and repair after it

source flow/load.tcl
source flow/scan_chains.tcl
estimate_parasitics -placement

# Estimate clock wires on the layer that carries the tree
# The platform's clock value is about 2.7 times the resistance of M5, which
# would size the tree for wires far worse than it gets.
set_wire_rc -clock -layer $clock_wire_layer

# Give each SRAM a clock buffer of its own beside its clock pin
# The tree builder would put the SRAMs on a branch of their own, clocked well
# ahead of the registers that feed them, and every SRAM input would then need
# hold buffers. The buffer's input is an ordinary sink of the register tree.
# An SRAM may instead be clocked through a gate of its own fed from the root
# clock. The buffer then goes on the gated net, since the gate alone would
# drive the macro pin with far too much slew, and the gate goes beside it, so
# that the gate's clock pin is the sink that the tree balances.
set dbu [$block getDefUnits]
set sram_buffers 0
set sram_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_iterm [$inst findITerm $sram_clock_pin]
    set clock_net [$clock_iterm getNet]
    set gate {}
    if {[$clock_net getName] ne $clock_pin} {
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]] || [llength [$clock_net getITerms]] != 2
            || [[[$gate findITerm CLK] getNet] getName] ne $clock_pin} {
            stage_fail "[$inst getName] is clocked by [$clock_net getName], neither $clock_pin nor a gate of its own fed from $clock_pin"
        }
    }
    lassign [$clock_iterm getAvgXY] found x y
    set box [$inst getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set location [list [expr {double($x) / $dbu + $side * $sram_buffer_offset}] [expr {double($y) / $dbu}]]

    # Move the SRAM's own gate next to its buffer
    if {$gate ne {}} {
        $gate setLocation [expr {round($x + $side * $sram_gate_offset * $dbu)}] [expr {round($y)}]
        $gate setPlacementStatus PLACED
        incr sram_gates
    }
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [sta::find_pin [$inst getName]/$sram_clock_pin]] \
        -location $location -buffer_name sram_clock_buffer -net_name sram_clock
    incr sram_buffers
}
puts "cts: $sram_buffers SRAM clock buffers, $sram_gates of them behind a gate of their own"
detailed_placement

# Build the tree to the clock slew limit at the slow corner
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels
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

# Reorder the scan chains along the clock tree
# The chains were stitched by place before the tree existed, so about half of
# the shift paths ran between flops behind different clock gates. The derates
# on the clock branches that the two flops do not share then cost them about
# 13 ps of hold slack at the fast corner, and most of them got a hold buffer.
order_chains_along_tree first_stage
estimate_parasitics -placement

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

# Timing repair on the routed layout

set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# Time the routed wires as the stage before extracted them
read_wires [file rootname $stage_input].spef
report_stage_timing
file rename -force $stage_output.timing.rpt $stage_output.before.rpt
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

# Input ports that meet logic
# Every input port is to drive buffers or inverters alone. Setup repair in
# the placed stage can hang a gate on a port's net beside its buffer; such
# loads move behind a port buffer of their own here.
proc logic_on_inputs {} {
    global block
    set found {}
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength $loads] > 0} {
            lappend found [$term getName] $loads
        }
    }
    return $found
}
set port_logic [logic_on_inputs]

# Repair what is left and route the nets that changed
# The fillers come out first to leave room for new and larger cells. A level
# whose sign-off times hold below this extraction keeps a hold margin here.
if {![info exists eco_hold_margin]} {
    set eco_hold_margin 0
}
if {![info exists eco_setup_margin]} {
    set eco_setup_margin 0
}
if {$setup_worst < $eco_setup_margin || $hold_worst < $eco_hold_margin || $limits > 0 || [llength $port_logic] > 0} {
    puts [format "eco: repairing setup %.1f ps, hold %.1f ps, %d limit violations, %d input ports that meet logic" \
        $setup_worst $hold_worst $limits [expr {[llength $port_logic] / 2}]]
    remove_fillers
    global_route -start_incremental
    foreach {name loads} $port_logic {
        insert_buffer -buffer_cell $port_buffer_cell -load_pins [lmap load $loads { sta::find_pin $load }] \
            -buffer_name port_buffer -net_name port_net
        puts "eco: $name: [join $loads {, }] moved behind a port buffer"
    }
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    set bottom_layer [lindex [split $signal_layers -] 0]
    set top_layer [lindex [split $signal_layers -] 1]
    detailed_route -output_drc $stage_output.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    check_routing
    filler_placement $filler_cells
    check_placement -verbose
    check_supplies
    set port_logic [logic_on_inputs]
    if {[llength $port_logic] > 0} {
        stage_fail "input ports still meet logic: $port_logic"
    }
} else {
    puts "eco: nothing to repair"
}
save_stage

# Report timing on the extracted wires
extract_wires $stage_output.spef
check_constraints
report_stage_timing

# Detailed routing and filler cells

set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# Route in detail within the partition's layers
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $stage_output.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_routing

# Free the spare gates' upper layers again for an ECO
if {[info exists spare_keepout_layers]} {
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] in $spare_keepout_layers} {
            odb::dbObstruction_destroy $obstruction
        }
    }
}

# Fill every gap in the rows and connect the fillers
filler_placement $filler_cells
check_placement -verbose
check_supplies
save_stage

# Report timing on the extracted wires
extract_wires $stage_output.spef
check_constraints
report_stage_timing

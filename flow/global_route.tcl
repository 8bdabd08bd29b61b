# Global routing and repair on its wires

set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# Keep other nets off the spare gates on the layers above them
# A spare pin has no net of its own, so the router would take the tracks over
# it. These obstructions stand until the detailed route is done.
if {[info exists spare_keepout_layers]} {
    foreach inst [$block getInsts] {
        if {[spare_role [$inst getName]] in {"" tie flop}} continue
        set box [$inst getBBox]
        foreach name $spare_keepout_layers {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# Route globally, keeping capacity back for the detailed router
# The stage stops on any overflow that is left.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $stage_output.congestion.rpt -verbose

# Repair on the global routes, and route the nets that changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
check_supplies

# Check the antenna rules on the global routes
check_antennas -report_file $stage_output.antenna.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
check_constraints
report_stage_timing
save_stage

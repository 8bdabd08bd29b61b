# Global routing and repair on its wires

set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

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

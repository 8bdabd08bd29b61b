# Repair and detailed placement

source flow/load.tcl

# Repair slew, capacitance and fan-out, then setup under ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Connect the supply pins of the cells that repair added
check_supplies

# Report placed timing at the slow corner
estimate_parasitics -placement
check_constraints
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $stage_output.timing.rpt
set worst_slack [sta::worst_slack_cmd max]
set total_negative [sta::total_negative_slack_cmd max]
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui $worst_slack] [sta::time_sta_ui $total_negative]]
report_design_area

save_stage

# Final database, DEF and netlist

set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# Check the layout once more
check_placement -verbose
check_supplies
set antenna_count [check_antennas -report_file $stage_output.antenna.rpt]
puts "final: $antenna_count antenna violations"

# Write the layout, and a netlist without the cells that carry no logic
check_spare_cells
write_def $stage_output.def
write_verilog -remove_cells $physical_cells $stage_output.v
write_db $stage_output.odb
puts "layout: wrote $stage_output.odb"

# Extract the routed wires, once for each corner
# The platform has one set of extraction rules, so both corners get the same
# parasitics and differ by their Liberty alone.
extract_wires $stage_output.spef
check_constraints
report_stage_timing

# Search partition, scan shift mode of the 1.25 GHz grade

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en is left free, so that its paths to every scan flop and every clock
# gate's test enable are timed against its budget at the shift clock. The
# functional inputs of the flops and gates are timed at that clock too, as the
# capture cycle between shifts uses them.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry twice the derate of the
# cells, on their delays and on their setup and hold times alike: each check
# of a macro pin asks 10% more than the view gives.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every port, 40% of the period
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

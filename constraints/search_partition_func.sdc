# Search partition, functional mode

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional mode, so the scan multiplexers and the clock
# gates' test enables are held at their functional value. scan_en's own delays
# below are timed in the layout, which frees it, and at sign-off in the shift
# mode.
set_case_analysis 0 [get_ports scan_en]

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

# Data ports
# Every partition port is registered on both sides, and the top clocks the
# partition early by its insertion delay, so both registers see the same edge.
# Of the 909 ps the top takes 500 ps for its clock-to-output and the wire along
# the spine, and the partition keeps 409 ps less uncertainty and setup for its
# pin-to-register and register-to-pin paths.
set data_inputs [get_ports {rst_n half reference* win_* cur_*}]
set data_outputs [get_ports best_*]
set_input_delay {*}$outside -max 500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan ports, 40% of the period as at the top
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 364 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 364 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

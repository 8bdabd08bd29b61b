# Boomslang-ME top level, scan shift mode

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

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

# Port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Core ports, 40% of the period
set core_inputs [get_ports {recon_valid recon_data* recon_tag* cur_valid cur_header cur_data* result_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {recon_ready cur_ready result_valid result_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring ports and chain 16, 40% of the period
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[16]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan_en also enables the ring domain's clock gates and scan flops.
set_input_delay {*}$ring_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# Each of scan_en's two delays is timed against its own clock at that clock's
# registers. Into the other domain's registers, a delay counts as a crossing,
# whose bound of one core period below is meant for the handshake's held
# words, not for a port with a budget against each clock. Those paths keep a
# bound of one shift period instead, which the delay against the register's
# own clock tightens to its budget.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]

# Asynchronous resets
# Both reset pins may change at any time and enter only their own domain's
# reset synchronizer. The bound of one core period keeps the first stage's
# input settled well within the two-stage latency. Each pin gets its own
# domain's clock at no delay only so that its path counts as constrained; the
# maximum delay sets the bound.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring to core crossing
# The ring node holds the request's address and data stable through the
# four-phase handshake, and only the request bit passes a synchronizer, so the
# held word must reach the core registers within one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring crossing
# The core holds the acknowledge's read data and the core reset flag stable
# while they cross; the same bound of one core period applies.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Boomslang-ME top level, area-reduced derivative: the specification's limits

kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 14,000 cells
cells = 28000

# clocks in each mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# reconstruction stream
[[timing.port]]
name = ["recon_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]

# current-block stream
[[timing.port]]
name = ["cur_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]

# result stream
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]

# register ring, in every mode
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# static drop share of this level, out of 3% per rail
[limits]
ir_drop_pct = 1.5

# top routes signals up to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput, scaled to 8 candidates per cycle
[[goal]]
figure = "cycles_per_macroblock_at_8"
value = "bench_cycles_per_mb * bench_candidates_per_cycle / 8"
max = 1100

# outline of the derivative: at most 79,500 um2, 8.4% below the released
# block's 86,751 um2, long edge south
[[goal]]
figure = "die_area_um2"
max = 79500

# power of the block on the sustained workload, within the supply budget of
# the released block
[[goal]]
figure = "power_mw"
max = 265.5

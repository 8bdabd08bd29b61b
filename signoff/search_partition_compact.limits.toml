# Search partition, area-reduced derivative: the specification's limits

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 24,000 cells
cells = 48000

# core clock in each mode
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

# static drop share of this level, out of 3% per rail
[limits]
ir_drop_pct = 1.5

# SRAM power: the sign-off command adds power.macro_mw to each SRAM's own
# Liberty power on the workload, which is already above the specification's
# 2.5 mW per 256x64 and 1.5 mW per 128x64, so no figure is added here

# partitions route on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline of the derivative: at most 8,300 um2, 9.2% below the released
# partition's 9,145 um2
[[goal]]
figure = "die_area_um2"
max = 8300

# power on the sustained workload; eight partitions at this figure and the
# top's own cells stay within the block's goal
[[goal]]
figure = "power_mw"
max = 32.4

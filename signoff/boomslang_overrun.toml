# The top with the weights-overrun field, made in metal on the routed top
# The limits are the top's; the supply bumps are generated from the bump map.
include = ["signoff/boomslang_overrun.limits.toml", "signoff/boomslang.feed.toml"]
design = "$eco/design.json"

# Build folders: the partition, the routed top that the ECO starts from, and
# the ECO with its patched copy of the sources
[vars]
partition = "build/search_partition"
top = "build/boomslang"
eco = "build/boomslang_overrun"

[[mode]]
name = "func"
sdc = ["constraints/boomslang_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boomslang_shift.sdc"]

# The patched sources' synthesis, and the ECO's layout
[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/boomslang.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "search_partition"
lef = "$partition/views/search_partition.lef"
gds = "$partition/search_partition.gds"
lib = { slow = "$partition/views/search_partition_ss.lib", fast = "$partition/views/search_partition_ff.lib", typical = "$top/partition_typical/search_partition_tt.lib" }

[[inserted]]
hold = { scan_en = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout, which also feeds each partition's scan inputs from the top's chain flops; with scan_en at 0 a partition ignores them"

# Metal-only change on the routed top
# Every cell, the fill, the ports, the pin shapes, the outline and the clock
# tree stay as the base left them. The patch routes on M1 to M4 and V1 to V3,
# so every layer above them keeps its wires, the clock tree's and the power
# grid's among them.
[frozen]
start = "$top/final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "the weights-overrun field is made from spare cells of the base by a change of M1 to M4 and V1 to V3 alone"

# Own targets of the ECO: no cell added or removed, and only the patch's nets rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 69

# Ring to core register access
# The ring node raises request and holds address, write flag and data until
# the core's acknowledge has come back through its synchronizer. The core
# answers with acknowledge and holds the read value and error flag until the
# request falls. The overrun bits are spare flip-flops of the base that take
# the held write data on the synchronized request, as the status bits do.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_register_file.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.request_data"]
to = ["u_register_file.*", "spare_34_flop_0", "spare_34_flop_1", "spare_6_flop_0", "spare_6_flop_1"]
reason = "held stable by the ring node from before request rises until acknowledge returns; the core register file and the overrun bits take them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data", "u_register_file.read_error"]
to = ["u_ring_node.response_value", "u_ring_node.response_error"]
reason = "held stable by the core from before acknowledge rises until request falls; the ring node takes them only on the synchronized acknowledge"

# Core reset state into the ring domain
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_active"]
reason = "level that tells the ring node whether the core domain is out of reset, through a two-flop synchronizer; a ring access meanwhile ends with an error"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into the reset synchronizer of its own domain"

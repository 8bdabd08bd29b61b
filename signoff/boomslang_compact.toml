# The area-reduced derivative of the top; the supply bumps are generated from
# its own bump map (make compact-feed-map)
include = ["signoff/boomslang_compact.limits.toml", "signoff/boomslang_compact.feed.toml"]
design = "$top/design.json"

# Build folders of the derivative; the top's also holds its copy of the
# sources and its design description
[vars]
partition = "build/search_partition_compact"
top = "build/boomslang_compact"

[[mode]]
name = "func"
sdc = ["constraints/boomslang_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boomslang_shift.sdc"]

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/boomslang.gds"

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

# Ring to core register access
# The ring node raises request and holds address, write flag and data until
# the core's acknowledge has come back through its synchronizer. The core
# answers with acknowledge and holds the read value and error flag until the
# request falls.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_register_file.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.request_data"]
to = ["u_register_file.*"]
reason = "held stable by the ring node from before request rises until acknowledge returns; the core register file takes them only on the synchronized request"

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

include = "signoff/boomslang.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/boomslang_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boomslang_shift.sdc"]

[files]
synth = "build/boomslang/synth.v"
def = "build/boomslang/final.def"
gds = "build/boomslang/boomslang.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "search_partition"
lef = "build/search_partition/views/search_partition.lef"
gds = "build/search_partition/search_partition.gds"
lib = { slow = "build/search_partition/views/search_partition_ss.lib", fast = "build/search_partition/views/search_partition_ff.lib", typical = "build/boomslang/partition_typical/search_partition_tt.lib" }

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

# Supply bumps over the top, each rail fed on its M9 strap under a 16 um pad
# Bumps stand on a 43.2 um by 53 um grid, every second M9 strap pair, with the
# rails in a checkerboard. Each bump is three points along its strap.
[power]
sources.VDD = [
    ["M9", 8.496, 20.5], ["M9", 8.496, 26.5], ["M9", 8.496, 32.5],
    ["M9", 94.896, 20.5], ["M9", 94.896, 26.5], ["M9", 94.896, 32.5],
    ["M9", 181.296, 20.5], ["M9", 181.296, 26.5], ["M9", 181.296, 32.5],
    ["M9", 267.696, 20.5], ["M9", 267.696, 26.5], ["M9", 267.696, 32.5],
    ["M9", 354.096, 20.5], ["M9", 354.096, 26.5], ["M9", 354.096, 32.5],
    ["M9", 51.696, 73.5], ["M9", 51.696, 79.5], ["M9", 51.696, 85.5],
    ["M9", 138.096, 73.5], ["M9", 138.096, 79.5], ["M9", 138.096, 85.5],
    ["M9", 224.496, 73.5], ["M9", 224.496, 79.5], ["M9", 224.496, 85.5],
    ["M9", 310.896, 73.5], ["M9", 310.896, 79.5], ["M9", 310.896, 85.5],
    ["M9", 397.296, 73.5], ["M9", 397.296, 79.5], ["M9", 397.296, 85.5],
    ["M9", 8.496, 126.5], ["M9", 8.496, 132.5], ["M9", 8.496, 138.5],
    ["M9", 94.896, 126.5], ["M9", 94.896, 132.5], ["M9", 94.896, 138.5],
    ["M9", 181.296, 126.5], ["M9", 181.296, 132.5], ["M9", 181.296, 138.5],
    ["M9", 267.696, 126.5], ["M9", 267.696, 132.5], ["M9", 267.696, 138.5],
    ["M9", 354.096, 126.5], ["M9", 354.096, 132.5], ["M9", 354.096, 138.5],
    ["M9", 51.696, 179.5], ["M9", 51.696, 185.5], ["M9", 51.696, 191.5],
    ["M9", 138.096, 179.5], ["M9", 138.096, 185.5], ["M9", 138.096, 191.5],
    ["M9", 224.496, 179.5], ["M9", 224.496, 185.5], ["M9", 224.496, 191.5],
    ["M9", 310.896, 179.5], ["M9", 310.896, 185.5], ["M9", 310.896, 191.5],
    ["M9", 397.296, 179.5], ["M9", 397.296, 185.5], ["M9", 397.296, 191.5],
]
sources.VSS = [
    ["M9", 48.496, 20.5], ["M9", 48.496, 26.5], ["M9", 48.496, 32.5],
    ["M9", 134.896, 20.5], ["M9", 134.896, 26.5], ["M9", 134.896, 32.5],
    ["M9", 221.296, 20.5], ["M9", 221.296, 26.5], ["M9", 221.296, 32.5],
    ["M9", 307.696, 20.5], ["M9", 307.696, 26.5], ["M9", 307.696, 32.5],
    ["M9", 394.096, 20.5], ["M9", 394.096, 26.5], ["M9", 394.096, 32.5],
    ["M9", 5.296, 73.5], ["M9", 5.296, 79.5], ["M9", 5.296, 85.5],
    ["M9", 91.696, 73.5], ["M9", 91.696, 79.5], ["M9", 91.696, 85.5],
    ["M9", 178.096, 73.5], ["M9", 178.096, 79.5], ["M9", 178.096, 85.5],
    ["M9", 264.496, 73.5], ["M9", 264.496, 79.5], ["M9", 264.496, 85.5],
    ["M9", 350.896, 73.5], ["M9", 350.896, 79.5], ["M9", 350.896, 85.5],
    ["M9", 48.496, 126.5], ["M9", 48.496, 132.5], ["M9", 48.496, 138.5],
    ["M9", 134.896, 126.5], ["M9", 134.896, 132.5], ["M9", 134.896, 138.5],
    ["M9", 221.296, 126.5], ["M9", 221.296, 132.5], ["M9", 221.296, 138.5],
    ["M9", 307.696, 126.5], ["M9", 307.696, 132.5], ["M9", 307.696, 138.5],
    ["M9", 394.096, 126.5], ["M9", 394.096, 132.5], ["M9", 394.096, 138.5],
    ["M9", 5.296, 179.5], ["M9", 5.296, 185.5], ["M9", 5.296, 191.5],
    ["M9", 91.696, 179.5], ["M9", 91.696, 185.5], ["M9", 91.696, 191.5],
    ["M9", 178.096, 179.5], ["M9", 178.096, 185.5], ["M9", 178.096, 191.5],
    ["M9", 264.496, 179.5], ["M9", 264.496, 185.5], ["M9", 264.496, 191.5],
    ["M9", 350.896, 179.5], ["M9", 350.896, 185.5], ["M9", 350.896, 191.5],
]

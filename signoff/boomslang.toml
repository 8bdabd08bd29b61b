include = "signoff/boomslang.limits.toml"
design = "design.json"

# Build folders, which a trial run may point elsewhere
[vars]
partition = "build/search_partition"
top = "build/boomslang"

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

# Supply bumps over the top, each fed on its M9 strap under a 16 um pad
# Bumps stand in rows 53 um apart, alternating VDD and VSS every 21.6 um along
# each row, so each rail has a bump every 43.2 um. The partitions draw almost
# all of the power, so each also has a VDD and VSS pair over its centre.
# Each bump is three points along its strap.
[power]
sources.VDD = [
    ["M9", 10.696, 20.5], ["M9", 10.696, 26.5], ["M9", 10.696, 32.5],
    ["M9", 10.696, 73.5], ["M9", 10.696, 79.5], ["M9", 10.696, 85.5],
    ["M9", 10.696, 126.5], ["M9", 10.696, 132.5], ["M9", 10.696, 138.5],
    ["M9", 10.696, 179.5], ["M9", 10.696, 185.5], ["M9", 10.696, 191.5],
    ["M9", 53.896, 20.5], ["M9", 53.896, 26.5], ["M9", 53.896, 32.5],
    ["M9", 53.896, 73.5], ["M9", 53.896, 79.5], ["M9", 53.896, 85.5],
    ["M9", 53.896, 126.5], ["M9", 53.896, 132.5], ["M9", 53.896, 138.5],
    ["M9", 53.896, 179.5], ["M9", 53.896, 185.5], ["M9", 53.896, 191.5],
    ["M9", 97.096, 20.5], ["M9", 97.096, 26.5], ["M9", 97.096, 32.5],
    ["M9", 97.096, 73.5], ["M9", 97.096, 79.5], ["M9", 97.096, 85.5],
    ["M9", 97.096, 126.5], ["M9", 97.096, 132.5], ["M9", 97.096, 138.5],
    ["M9", 97.096, 179.5], ["M9", 97.096, 185.5], ["M9", 97.096, 191.5],
    ["M9", 140.296, 20.5], ["M9", 140.296, 26.5], ["M9", 140.296, 32.5],
    ["M9", 140.296, 73.5], ["M9", 140.296, 79.5], ["M9", 140.296, 85.5],
    ["M9", 140.296, 126.5], ["M9", 140.296, 132.5], ["M9", 140.296, 138.5],
    ["M9", 140.296, 179.5], ["M9", 140.296, 185.5], ["M9", 140.296, 191.5],
    ["M9", 183.496, 20.5], ["M9", 183.496, 26.5], ["M9", 183.496, 32.5],
    ["M9", 183.496, 73.5], ["M9", 183.496, 79.5], ["M9", 183.496, 85.5],
    ["M9", 183.496, 126.5], ["M9", 183.496, 132.5], ["M9", 183.496, 138.5],
    ["M9", 183.496, 179.5], ["M9", 183.496, 185.5], ["M9", 183.496, 191.5],
    ["M9", 226.696, 20.5], ["M9", 226.696, 26.5], ["M9", 226.696, 32.5],
    ["M9", 226.696, 73.5], ["M9", 226.696, 79.5], ["M9", 226.696, 85.5],
    ["M9", 226.696, 126.5], ["M9", 226.696, 132.5], ["M9", 226.696, 138.5],
    ["M9", 226.696, 179.5], ["M9", 226.696, 185.5], ["M9", 226.696, 191.5],
    ["M9", 269.896, 20.5], ["M9", 269.896, 26.5], ["M9", 269.896, 32.5],
    ["M9", 269.896, 73.5], ["M9", 269.896, 79.5], ["M9", 269.896, 85.5],
    ["M9", 269.896, 126.5], ["M9", 269.896, 132.5], ["M9", 269.896, 138.5],
    ["M9", 269.896, 179.5], ["M9", 269.896, 185.5], ["M9", 269.896, 191.5],
    ["M9", 313.096, 20.5], ["M9", 313.096, 26.5], ["M9", 313.096, 32.5],
    ["M9", 313.096, 73.5], ["M9", 313.096, 79.5], ["M9", 313.096, 85.5],
    ["M9", 313.096, 126.5], ["M9", 313.096, 132.5], ["M9", 313.096, 138.5],
    ["M9", 313.096, 179.5], ["M9", 313.096, 185.5], ["M9", 313.096, 191.5],
    ["M9", 356.296, 20.5], ["M9", 356.296, 26.5], ["M9", 356.296, 32.5],
    ["M9", 356.296, 73.5], ["M9", 356.296, 79.5], ["M9", 356.296, 85.5],
    ["M9", 356.296, 126.5], ["M9", 356.296, 132.5], ["M9", 356.296, 138.5],
    ["M9", 356.296, 179.5], ["M9", 356.296, 185.5], ["M9", 356.296, 191.5],
    ["M9", 399.496, 20.5], ["M9", 399.496, 26.5], ["M9", 399.496, 32.5],
    ["M9", 399.496, 73.5], ["M9", 399.496, 79.5], ["M9", 399.496, 85.5],
    ["M9", 399.496, 126.5], ["M9", 399.496, 132.5], ["M9", 399.496, 138.5],
    ["M9", 399.496, 179.5], ["M9", 399.496, 185.5], ["M9", 399.496, 191.5],
    ["M9", 53.896, 42.6], ["M9", 53.896, 48.6], ["M9", 53.896, 54.6],
    ["M9", 53.896, 158.7], ["M9", 53.896, 164.7], ["M9", 53.896, 170.7],
    ["M9", 151.096, 42.6], ["M9", 151.096, 48.6], ["M9", 151.096, 54.6],
    ["M9", 151.096, 158.7], ["M9", 151.096, 164.7], ["M9", 151.096, 170.7],
    ["M9", 259.096, 42.6], ["M9", 259.096, 48.6], ["M9", 259.096, 54.6],
    ["M9", 259.096, 158.7], ["M9", 259.096, 164.7], ["M9", 259.096, 170.7],
    ["M9", 356.296, 42.6], ["M9", 356.296, 48.6], ["M9", 356.296, 54.6],
    ["M9", 356.296, 158.7], ["M9", 356.296, 164.7], ["M9", 356.296, 170.7]
]
sources.VSS = [
    ["M9", 26.896, 20.5], ["M9", 26.896, 26.5], ["M9", 26.896, 32.5],
    ["M9", 26.896, 73.5], ["M9", 26.896, 79.5], ["M9", 26.896, 85.5],
    ["M9", 26.896, 126.5], ["M9", 26.896, 132.5], ["M9", 26.896, 138.5],
    ["M9", 26.896, 179.5], ["M9", 26.896, 185.5], ["M9", 26.896, 191.5],
    ["M9", 70.096, 20.5], ["M9", 70.096, 26.5], ["M9", 70.096, 32.5],
    ["M9", 70.096, 73.5], ["M9", 70.096, 79.5], ["M9", 70.096, 85.5],
    ["M9", 70.096, 126.5], ["M9", 70.096, 132.5], ["M9", 70.096, 138.5],
    ["M9", 70.096, 179.5], ["M9", 70.096, 185.5], ["M9", 70.096, 191.5],
    ["M9", 113.296, 20.5], ["M9", 113.296, 26.5], ["M9", 113.296, 32.5],
    ["M9", 113.296, 73.5], ["M9", 113.296, 79.5], ["M9", 113.296, 85.5],
    ["M9", 113.296, 126.5], ["M9", 113.296, 132.5], ["M9", 113.296, 138.5],
    ["M9", 113.296, 179.5], ["M9", 113.296, 185.5], ["M9", 113.296, 191.5],
    ["M9", 156.496, 20.5], ["M9", 156.496, 26.5], ["M9", 156.496, 32.5],
    ["M9", 156.496, 73.5], ["M9", 156.496, 79.5], ["M9", 156.496, 85.5],
    ["M9", 156.496, 126.5], ["M9", 156.496, 132.5], ["M9", 156.496, 138.5],
    ["M9", 156.496, 179.5], ["M9", 156.496, 185.5], ["M9", 156.496, 191.5],
    ["M9", 199.696, 20.5], ["M9", 199.696, 26.5], ["M9", 199.696, 32.5],
    ["M9", 199.696, 73.5], ["M9", 199.696, 79.5], ["M9", 199.696, 85.5],
    ["M9", 199.696, 126.5], ["M9", 199.696, 132.5], ["M9", 199.696, 138.5],
    ["M9", 199.696, 179.5], ["M9", 199.696, 185.5], ["M9", 199.696, 191.5],
    ["M9", 242.896, 20.5], ["M9", 242.896, 26.5], ["M9", 242.896, 32.5],
    ["M9", 242.896, 73.5], ["M9", 242.896, 79.5], ["M9", 242.896, 85.5],
    ["M9", 242.896, 126.5], ["M9", 242.896, 132.5], ["M9", 242.896, 138.5],
    ["M9", 242.896, 179.5], ["M9", 242.896, 185.5], ["M9", 242.896, 191.5],
    ["M9", 286.096, 20.5], ["M9", 286.096, 26.5], ["M9", 286.096, 32.5],
    ["M9", 286.096, 73.5], ["M9", 286.096, 79.5], ["M9", 286.096, 85.5],
    ["M9", 286.096, 126.5], ["M9", 286.096, 132.5], ["M9", 286.096, 138.5],
    ["M9", 286.096, 179.5], ["M9", 286.096, 185.5], ["M9", 286.096, 191.5],
    ["M9", 329.296, 20.5], ["M9", 329.296, 26.5], ["M9", 329.296, 32.5],
    ["M9", 329.296, 73.5], ["M9", 329.296, 79.5], ["M9", 329.296, 85.5],
    ["M9", 329.296, 126.5], ["M9", 329.296, 132.5], ["M9", 329.296, 138.5],
    ["M9", 329.296, 179.5], ["M9", 329.296, 185.5], ["M9", 329.296, 191.5],
    ["M9", 372.496, 20.5], ["M9", 372.496, 26.5], ["M9", 372.496, 32.5],
    ["M9", 372.496, 73.5], ["M9", 372.496, 79.5], ["M9", 372.496, 85.5],
    ["M9", 372.496, 126.5], ["M9", 372.496, 132.5], ["M9", 372.496, 138.5],
    ["M9", 372.496, 179.5], ["M9", 372.496, 185.5], ["M9", 372.496, 191.5],
    ["M9", 48.496, 42.6], ["M9", 48.496, 48.6], ["M9", 48.496, 54.6],
    ["M9", 48.496, 158.7], ["M9", 48.496, 164.7], ["M9", 48.496, 170.7],
    ["M9", 156.496, 42.6], ["M9", 156.496, 48.6], ["M9", 156.496, 54.6],
    ["M9", 156.496, 158.7], ["M9", 156.496, 164.7], ["M9", 156.496, 170.7],
    ["M9", 253.696, 42.6], ["M9", 253.696, 48.6], ["M9", 253.696, 54.6],
    ["M9", 253.696, 158.7], ["M9", 253.696, 164.7], ["M9", 253.696, 170.7],
    ["M9", 361.696, 42.6], ["M9", 361.696, 48.6], ["M9", 361.696, 54.6],
    ["M9", 361.696, 158.7], ["M9", 361.696, 164.7], ["M9", 361.696, 170.7]
]

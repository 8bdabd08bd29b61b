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

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "search_partition"
lef = "build/search_partition/views/search_partition.lef"
gds = "build/search_partition/final.gds"
lib = { slow = "build/search_partition/views/search_partition_slow.lib", fast = "build/search_partition/views/search_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout"

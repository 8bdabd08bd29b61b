include = "signoff/search_partition_compact.limits.toml"
design = "$partition/design.json"

# Build folder of the derivative, which also holds its design description
[vars]
partition = "build/search_partition_compact"

[[mode]]
name = "func"
sdc = ["constraints/search_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/search_partition_shift.sdc"]

[files]
synth = "$partition/synth.v"
def = "$partition/final.def"
gds = "$partition/search_partition.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout"

# partition port budgets, split of the period at the boundary
[[timing.port]]
name = ["win_*", "cur_*", "rst_n", "half", "reference*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["best_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

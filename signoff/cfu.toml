include = "signoff/cfu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/cfu/base/1_2_yosys.v"
def = "build/flow/results/asap7/cfu/base/6_final.def"
gds = "build/flow/results/asap7/cfu/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfu_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
[power]
workload = "test=workload"

# iqme revision A (0.980 ns), flat
include = "signoff/iqme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/iqme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/iqme/base/6_final.odb"
gds = "build/flow/results/asap7/iqme/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqme_shift.sdc"]

# Our own models: they return the old word during a write, as the macros do,
# and give X on a read without chip enable
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched to these ports after global placement"

[power]
workload = "test=workload"

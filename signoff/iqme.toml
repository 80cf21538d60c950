# iqme revision A (0.980 ns), flat, with functional ECO 1 on its routed database
include = ["signoff/iqme.limits.toml", "signoff/iqme.common.toml"]

# The frozen RTL with eco/cross_width.patch applied (make fix-rtl)
design = "build/fix/rtl/design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/iqme/fix_a"

[files]
# The patched RTL as synthesized (make fix-synth)
synth = "build/flow/results/asap7/iqme/fix_synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqme_shift.sdc"]


[power]
workload = "test=workload,seed=1"

[frozen]
start = "build/flow/results/asap7/iqme/eco/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "functional ECO 1 changes the logic of the imaginary subband sums, so only the logic is released"

# iqme revision C (0.909 ns): ECO rounds that continue revision B's on its
# delivered database. Round 1 swaps threshold voltages for setup.
include = ["signoff/iqme_c.limits.toml", "signoff/iqme.common.toml"]

# The frozen RTL with eco/cross_width.patch applied (make fix-rtl)
design = "build/fix/rtl/design.json"
patience = 4

name = "iqme_c-$round"

# One configuration serves every round, so each round's record has a name of its own
[vars]
round = "1"
results = "build/flow/results/asap7/iqme/revc_$round"

[files]
# The patched RTL as synthesized (make fix-synth)
synth = "build/flow/results/asap7/iqme/fix_synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqme_c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqme_c_shift.sdc"]

# The workload runs clk at revision C's period
[power]
workload = "+test=workload +seed=1 +period_ns=0.909"

# Outline, pins, macros and clock tree of revision A stay fixed. The rounds
# of revisions B and C may resize, swap threshold voltage, add buffers and
# move cells, and functional ECO 1 in revision B's round 2 changes logic.
[frozen]
start = "build/flow/results/asap7/iqme/eco/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision C is reached by ECO rounds on revision B's delivered database, which functional ECO 1 in revision B's round 2 changed in the logic of the imaginary subband sums"

[[goal]]
figure = "period_ns"
max = 0.909

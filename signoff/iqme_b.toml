# iqme revision B (0.943 ns): ECO rounds on revision A's routed database. Round 1
# swaps threshold voltages for setup, round 2 is functional ECO 1.
include = ["signoff/iqme.limits.toml", "signoff/iqme.common.toml"]

# The frozen RTL with eco/cross_width.patch applied (make fix-rtl)
design = "build/fix/rtl/design.json"
patience = 4

name = "iqme_b-$round"

# One configuration serves every round, so each round's record has a name of its own
[vars]
round = "2"
results = "build/flow/results/asap7/iqme/revb_$round"

[files]
# The patched RTL as synthesized (make fix-synth)
synth = "build/flow/results/asap7/iqme/fix_synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqme_b_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqme_b_shift.sdc"]

# The workload runs clk at revision B's period
[power]
workload = "+test=workload +seed=1 +period_ns=0.943"

# Outline, pins, macros and clock tree of revision A stay fixed. The rounds
# may resize, swap threshold voltage, add buffers and move cells, and the
# functional ECO changes logic.
[frozen]
start = "build/flow/results/asap7/iqme/eco/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B is reached by ECO rounds on revision A's routed database, and functional ECO 1 in round 2 changes the logic of the imaginary subband sums"

[[goal]]
figure = "period_ns"
max = 0.943

# At most 5% of revision A's 52,155 instances, over all rounds
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2607

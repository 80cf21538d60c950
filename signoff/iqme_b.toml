# iqme revision B (0.943 ns): timing ECO rounds on revision A's signed-off database
include = ["signoff/iqme.limits.toml", "signoff/iqme.common.toml"]
design = "design.json"
patience = 4

name = "iqme_b-$round"

# One configuration serves every round, so each round's record has a name of its own
[vars]
round = "1"
results = "build/flow/results/asap7/iqme/revb_$round"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqme_b_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqme_b_shift.sdc"]

# RTL, outline, pins, macros and clock tree of revision A stay fixed. The
# rounds may resize, swap threshold voltage, add buffers and move cells.
# The workload runs clk at revision B's period
[power]
workload = "+test=workload +seed=1 +period_ns=0.943"

[frozen]
start = "build/flow/results/asap7/iqme/eco/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B is reached by timing ECO rounds on revision A's routed database"

[[goal]]
figure = "period_ns"
max = 0.943

# At most 5% of revision A's 52,155 instances, over all rounds
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2607

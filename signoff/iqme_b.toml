# iqme revision B (0.943 ns): ECO rounds on revision A's routed database. Round 1
# swaps threshold voltages for setup, round 2 is functional ECO 1 and round 3
# functional ECO 2.
include = ["signoff/iqme.limits.toml", "signoff/iqme.common.toml"]

# The frozen RTL with eco/cross_width.patch and eco/functional_eco_2.patch applied (make fix2-rtl)
design = "build/fix2/rtl/design.json"
patience = 4

name = "iqme_b-$round"

# One configuration serves every round, so each round's record has a name of its own
[vars]
round = "3"
results = "build/flow/results/asap7/iqme/revb_$round"

[files]
# The patched RTL as synthesized (make fix2-synth)
synth = "build/flow/results/asap7/iqme/fix2_synth/1_2_yosys.v"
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
# functional ECOs change logic.
[frozen]
start = "build/flow/results/asap7/iqme/eco/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
# Functional ECO 2 adds the eight flops of ZERO_CHAINS on the leaves of
# their working bits and gives three flops without reset their synthesized
# names, which the clock tree check sees as sinks added and removed
except = ["u_solver.kept_chains*", "u_registers.matrix_write$_*", "u_solver.matrix_ce$_*", "u_solver.matrix_we$_*"]
reason = "revision B is reached by ECO rounds on revision A's routed database; functional ECO 1 in round 2 changes the logic of the imaginary subband sums, and functional ECO 2 in round 3 that of the matrix write and ZERO_CHAINS, with eight new flops (u_solver.kept_chains) on clock tree leaves"

[[goal]]
figure = "period_ns"
max = 0.943

# At most 5% of revision A's 52,155 instances, over all rounds
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2607

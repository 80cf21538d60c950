# iqme revision C (0.909 ns): ECO rounds that continue revision B's from its
# round 2. Round 1 swaps threshold voltages for setup, round 2 is functional
# ECO 2.
include = ["signoff/iqme_c.limits.toml", "signoff/iqme.common.toml"]

# The frozen RTL with eco/cross_width.patch and eco/functional_eco_2.patch applied (make fix2-rtl)
design = "build/fix2/rtl/design.json"
patience = 4

name = "iqme_c-$round"

# One configuration serves every round, so each round's record has a name of its own
[vars]
round = "2"
results = "build/flow/results/asap7/iqme/revc_$round"

[files]
# The patched RTL as synthesized (make fix2-synth)
synth = "build/flow/results/asap7/iqme/fix2_synth/1_2_yosys.v"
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
# move cells, and the functional ECOs change logic.
[frozen]
start = "build/flow/results/asap7/iqme/eco/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
# Functional ECO 2 adds the eight flops of ZERO_CHAINS on the leaves of
# their working bits and gives three flops without reset their synthesized
# names, which the clock tree check sees as sinks added and removed
except = ["u_solver.kept_chains*", "u_registers.matrix_write$_*", "u_solver.matrix_ce$_*", "u_solver.matrix_we$_*"]
reason = "revision C is reached by ECO rounds on revision B's round 2, which functional ECO 1 changed in the logic of the imaginary subband sums; functional ECO 2 in round 2 changes that of the matrix write and ZERO_CHAINS, with eight new flops (u_solver.kept_chains) on clock tree leaves"

[[goal]]
figure = "period_ns"
max = 0.909

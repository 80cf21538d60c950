# iqme revision A (0.980 ns), flat, with functional ECOs 1 and 2 on its routed database
include = ["signoff/iqme.limits.toml", "signoff/iqme.common.toml"]

# The frozen RTL with eco/cross_width.patch and eco/functional_eco_2.patch applied (make fix2-rtl)
design = "build/fix2/rtl/design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/iqme/fix2_a"

[files]
# The patched RTL as synthesized (make fix2-synth)
synth = "build/flow/results/asap7/iqme/fix2_synth/1_2_yosys.v"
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
# Functional ECO 2 adds the eight flops of ZERO_CHAINS on the leaves of
# their working bits and gives three flops without reset their synthesized
# names, which the clock tree check sees as sinks added and removed
except = ["u_solver.kept_chains*", "u_registers.matrix_write$_*", "u_solver.matrix_ce$_*", "u_solver.matrix_we$_*"]
reason = "functional ECO 1 changes the logic of the imaginary subband sums, and functional ECO 2 that of the matrix write and ZERO_CHAINS, with eight new flops (u_solver.kept_chains) on clock tree leaves, so only the logic and those sinks are released"

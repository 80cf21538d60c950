# iqme

iqme estimates the quadrature (IQ) mismatch of eight receive chains of an FMCW radar and keeps eight complex correction taps per chain. Every chirp it captures the 512-bin range spectra of the eight chains, correlates each bin with its mirror bin in three lanes, and accumulates the cross products and powers per chain and subband over a frame. At frame end a solver turns the sums into coefficients, projects them onto the taps through a programmable matrix and blends them into the previous taps. Four copies serve the SoC's 32 receive chains. The block is one flat level in ASAP7 with 12 SRAM macros, built with OpenROAD-flow-scripts, for 1.02 GHz (revision A, RTL frozen), 1.06 GHz (revision B, by timing ECO rounds on revision A's routed database) and 1.10 GHz (revision C, by a further round on revision B's). Two functional ECOs change the frozen RTL on all three revisions' routed databases.

<img src="runs/iqme_layout.png" alt="Routed layout: SRAM columns, spines and signal wires from M3 up" width="360">

**Status: release 1.2 adds functional ECO 2 on all three revisions, each signed off again (`SIGNOFF PASS` on `iqme`, `iqme_b-3` and `iqme_c-2`, run r23).** Functional ECO 2 keeps a `MATRIX_DATA` write that the `clk` side has taken through a `clk` reset, which the reset lost before, and makes `ZERO_CHAINS` change once per solve with `STATUS.DONE`, where reads during a solve showed the solver's working bits (review rows H1 and H2). It is 29 cells of logic and 8 scan flops in free sites on each database, with only the changed nets routed again (`eco/functional_eco_2.tcl`), as revision A's `fix2_a`, round 3 of revision B and round 2 of revision C. Over all rounds since revision A's freeze, 321 instances of revision B and 1,201 of revision C differ from revision A's database, against a budget of 2,607. Release 1.2 was built and signed off in the working checkout; unlike releases 1.0.1 and 1.1 it has not been rebuilt from a clean checkout.

**RTL freeze:** the RTL of commit 045869c stays frozen in `rtl/`, so `make` rebuilds every released database. Functional ECO 1 fixes the imaginary cross sums at their positive limit, and functional ECO 2 the matrix write at a `clk` reset and `ZERO_CHAINS`. Each is a patch in `eco/` that `make` applies to a copy (`build/fix2/rtl` holds both), and every revision as delivered implements that copy. The timing rounds of revisions B and C change no RTL.

The table gives the sign-off figures of the three revisions as delivered, with functional ECO 2 (run r23).

| Target (the specification's) | Revision A | Revision B | Revision C | Run | State |
|---|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C: 1.02 GHz (A), 1.06 GHz (B), 1.10 GHz (C) | +5.1 ps setup at 0.980 ns | +5.2 ps setup at 0.943 ns | +5.0 ps setup at 0.909 ns | r23 | met |
| Hold at SS and FF | +5.4 ps | +5.4 ps | +5.4 ps | r23 | met |
| ECO rounds touch at most 5% of revision A's 52,155 instances | | 321 cells (0.62%) in three rounds | 1,201 cells (2.30%) in four rounds | r23 | met |
| Ring clock 100 MHz; modes func and shift, `scan_en` timed in shift | met at SS, TT and FF | met at SS, TT and FF | met at SS, TT and FF | r23 | met |
| Clock skew at most 80 ps, insertion delay at most 350 ps, at SS | 44.5 ps, 316.4 ps (own script) | 44.5 ps, 316.4 ps (own script) | 44.5 ps, 316.4 ps (own script) | r23 | met |
| SLVT at most 28% of cells | 0.2% (own script) | 0.2% (own script) | 1.3% (own script) | r23 | met |
| Die at most 42,215 um2, utilization 52%, 1.2:1 | 42,214 um2 (224.64 x 187.92 um), 51% | same outline | same outline | r23 | met |
| Signals M1 to M7, supply M8 and M9 | routed wires and pins checked | same wires | same wires | r23 | met |
| Static IR drop at most 3% per rail | 0.80% VDD, 0.85% VSS | 0.81% VDD, 0.86% VSS | 0.82% VDD, 0.87% VSS | r23 | met |
| Power on `test=workload` (estimate) | 73.0 mW | 74.1 mW | 75.4 mW | r23 | reported |
| Fill at most 32 cycles over 2,048 / LANES per chirp | 9.3 cycles (LANES = 3) | same RTL | same RTL | bench `test=workload` | met |
| About 47,000 placed cells (ceiling 94,000) | 47,907 without buffers and ties, 52,155 in all | same cells | same cells | r07 | met |

The SRAMs have typical timing views only, so paths through them, their power and the drop built on it are estimates. The sign-off command proved each final netlist equal to the synthesized one, and equal to the RTL except for one compare point (`u_accumulator.mantissa_power[23]`), which rests on 20,000 random cycles. Its DRC deck ran on 88 of the die's 437 windows, as the command draws them. Further draws (`make drc-review`, run r18) passed and brought this to 233 windows on revision A and 211 on B, so 204 and 226 windows were not checked by the deck. Revision C has revision B's wires. Functional ECO 1's route stage leaves 11 markers of the router's checker on each database, which sign-off does not report. Run r21 (`make route-markers`) shows that each is a piece of one net judged without the wire that it merges with, at an edge of the checker's tiles. Functional ECO 2's route stage leaves 4 more markers of the checker on each database. Sign-off's routing check passed with them, but they have not been examined one by one, and the DRC deck's random windows need not cover them. Current density and dynamic voltage drop are checked by nothing. `doc/verification.rst` lists what was proved, what was simulated and what was not checked.

Open: no item. The pending list (`signoff/pending`) is empty, and every finding of the design review has its test or run (`doc/design_review.rst`). What sign-off and the project's checks did not cover is in the paragraph above and in `doc/verification.rst`.

## Releases

The repository carries branch `main`. Each release is the commit that records its clean-checkout sign-off run.

| Version | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | f46e437 | r10, r11, r13 | Revision A at 0.980 ns and revision B at 0.943 ns signed off on the frozen RTL |
| 1.0.1 | f4cbb0d | r16 | Functional ECO 1 (imaginary cross sums at their positive limit) on both revisions' routed databases |
| 1.1 | 26daf54 | r20, r22 | Revision C at 0.909 ns by threshold-voltage swaps on revision B's database, its hand-off views, and the route markers of functional ECO 1 explained (run r21) |
| 1.2 | the commit that records run r23 | r23 | Functional ECO 2 (matrix write at a `clk` reset, `ZERO_CHAINS` once per solve) on all three revisions, and the specification's gaps at the ports closed; built and signed off in the working checkout, not from a clean one |

## Documents

- `doc/plan.rst`: the specification, with targets, floorplan, power grid and clocking
- `doc/interface.rst`: ports, protocols, register map and what happens when requests meet
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them
- `doc/verification.rst`: bench runs, mutants, coverage and what is not tested
- `runs/`: the table of runs and a record of each run that decided something

## Required tools

The machine image provides these, and `.ci/run` fails if one is missing:

- `signoff`, the project's sign-off command; only `SIGNOFF PASS` counts as signed off
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD and Yosys (`read_slang` built in)
- Verilator 5, Icarus Verilog 13, Python 3, jq

## Test command

```
make ci
```

This applies functional ECOs 1 and 2 to a copy of the RTL (`make fix2-rtl`) and runs `signoff run signoff/iqme.toml --only lock,design,bench,mutants,coverage` on it, the flow through global placement with `signoff run --early` and the floorplan and scan check on the placed database, the four-state X check, the prefetch check and the counter limits (`make counters`), all side by side. It ends with a line `ci: N passed, N failed`. CI runs it through `.ci/run`. `.ci/run` on a clean checkout of commit 39178f8 with an empty HOME gave `ci: 7 passed, 0 failed in 1870 s` (31 minutes, at low priority beside three ECO builds of run r23), against an aim of 20 minutes. On commit c2abac8 it took 651 s with the machine to itself (run r16).

## Building

`make` rebuilds every released database from the committed files into `build/`: revision A from synthesis through routing, GDS and its hold ECO stage (`flow/eco.tcl`), then revision B's round 1 (`eco/revb_round_1.tcl`) on A's final database. It then applies functional ECO 1 to both (`eco/cross_width.tcl`, `eco/route_nets.py` with `eco/check_routes.py`, `eco/cross_width_finish.tcl`), as `fix_a` for revision A and as round 2 of revision B, runs revision C's round 1 (`eco/revc_round_1.tcl`) on B's round 2, and then applies functional ECO 2 (`eco/functional_eco_2.tcl` with `eco/cell_overlaps.py`, then the same route and finish steps) to revision A as `fix2_a`, to B as round 3 and to C as round 2. It synthesizes the RTL with both patches (`make fix2-synth`), against which sign-off proves every revision. A stage reruns only when the content of its inputs changes. In run r16, one `make` without `-j` on 8 threads took 2 h 54 min for revisions A and B with the functional ECO, and revision C's round 1 takes about 16 minutes more (run r20). Functional ECO 2 took about 40 minutes for each revision, the three side by side (run r23). `make signoff` runs the whole sign-off command on the three revisions as delivered (`signoff/iqme.toml`, `signoff/iqme_b.toml` and `signoff/iqme_c.toml` for the last rounds) and the project's own checks on each database (four-state simulation, scan shift through every chain, clock skew and insertion delay, SLVT share, floorplan), and passes only when all three give `SIGNOFF PASS`. `make handoff` writes the views of each revision for chip integration into `build/handoff/A`, `B` and `C`, and checks the timing models against the flat databases (`doc/integration.rst`). `make path-classes` times revisions B and C at 0.909 ns by path class. Never run two `make` commands in one checkout at once: their stage stamps race, and one of them may rebuild from synthesis.

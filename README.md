# iqme

iqme estimates the quadrature (IQ) mismatch of eight receive chains of an FMCW radar and keeps eight complex correction taps per chain. Every chirp it captures the 512-bin range spectra of the eight chains, correlates each bin with its mirror bin in three lanes, and accumulates the cross products and powers per chain and subband over a frame. At frame end a solver turns the sums into coefficients, projects them onto the taps through a programmable matrix and blends them into the previous taps. Four copies serve the SoC's 32 receive chains. The block is one flat level in ASAP7 with 12 SRAM macros, built with OpenROAD-flow-scripts, for 1.02 GHz (revision A, RTL frozen), 1.06 GHz (revision B, by timing ECO rounds on revision A's routed database) and 1.10 GHz (revision C, by a further round on revision B's).

<img src="runs/iqme_layout.png" alt="Routed layout: SRAM columns, spines and signal wires from M3 up" width="360">

**Status: release 1.1 adds revision C, 1.10 GHz, signed off (`SIGNOFF PASS iqme_c-1`, run r20) by one round of threshold-voltage swaps on revision B's delivered database.** Revisions A and B are those of release 1.0.1. A clean checkout with the locked limits beside it rebuilt all three revisions, signed each off and passed each one's release bars (run r22). Its `make signoff` ran the three whole runs side by side and the kernel stopped revision A's for memory, so that run was repeated alone. `make signoff` now runs two at a time, and in the same clone it then passed on all three revisions with every project check (19 passed, 0 failed). Revision C's round 1 (`eco/revc_round_1.tcl`) swapped 886 cells to a faster threshold voltage with no change to any wire, which took the worst setup slack at 0.909 ns from -26.7 ps (run r19) to +5.0 ps. Over all rounds since revision A's freeze, 1,156 of revision A's 52,155 instances differ from A's database, against a budget of 2,607. The specification's section on revision C gives its budgets and the path classes it closed, and review rows G1 to G12 the faults that its review found in that plan.

**RTL freeze:** the RTL of commit 045869c stays frozen in `rtl/`, so `make` rebuilds every released database. Functional ECO 1 fixes the imaginary cross sums at their positive limit. It is a patch in `eco/` that `make` applies to a copy (`build/fix/rtl`), and every revision as patched implements that copy. The timing rounds of revisions B and C change no RTL.

The table gives the sign-off figures of the three revisions as delivered. The clean-checkout build of release 1.1 (run r22) repeated every database and figure of runs r16 (revisions A and B) and r20 (revision C), and the table names those runs.

| Target (the specification's) | Revision A | Revision B | Revision C | Run | State |
|---|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C: 1.02 GHz (A), 1.06 GHz (B), 1.10 GHz (C) | +5.1 ps setup at 0.980 ns | +5.2 ps setup at 0.943 ns | +5.0 ps setup at 0.909 ns | r16, r20 | met |
| Hold at SS and FF | +5.4 ps | +5.4 ps | +5.4 ps | r16, r20 | met |
| ECO rounds touch at most 5% of revision A's 52,155 instances | | 276 cells (0.53%) in two rounds | 1,156 cells (2.22%) in three rounds | r16, r20 | met |
| Ring clock 100 MHz; modes func and shift, `scan_en` timed in shift | met at SS, TT and FF | met at SS, TT and FF | met at SS, TT and FF | r16, r20 | met |
| Clock skew at most 80 ps, insertion delay at most 350 ps, at SS | 44.0 ps, 315.9 ps (own script) | 44.0 ps, 315.9 ps (own script) | 44.0 ps, 315.9 ps (own script) | r16, r20 | met |
| SLVT at most 28% of cells | 0.2% (own script) | 0.2% (own script) | 1.3% (own script) | r16, r20 | met |
| Die at most 42,215 um2, utilization 52%, 1.2:1 | 42,214 um2 (224.64 x 187.92 um), 51% | same outline | same outline | r16, r20 | met |
| Signals M1 to M7, supply M8 and M9 | routed wires and pins checked | same wires | same wires | r16, r20 | met |
| Static IR drop at most 3% per rail | 0.80% VDD, 0.85% VSS | 0.81% VDD, 0.86% VSS | 0.82% VDD, 0.87% VSS | r16, r20 | met |
| Power on `test=workload` (estimate) | 72.9 mW | 74.1 mW | 75.3 mW | r16, r20 | reported |
| Fill at most 32 cycles over 2,048 / LANES per chirp | 9.3 cycles (LANES = 3) | same RTL | same RTL | bench `test=workload` | met |
| About 47,000 placed cells (ceiling 94,000) | 47,907 without buffers and ties, 52,155 in all | same cells | same cells | r07 | met |

The SRAMs have typical timing views only, so paths through them, their power and the drop built on it are estimates. The sign-off command proved each final netlist equal to the synthesized one, and equal to the RTL except for one compare point (`u_accumulator.mantissa_power[23]`), which rests on 20,000 random cycles. Its DRC deck ran on 88 of the die's 437 windows, as the command draws them. Further draws (`make drc-review`, run r18) passed and brought this to 233 windows on revision A and 211 on B, so 204 and 226 windows were not checked by the deck. Revision C has revision B's wires. Functional ECO 1's route stage leaves 11 markers of the router's checker on each database, which sign-off does not report. Run r21 (`make route-markers`) shows that each is a piece of one net judged without the wire that it merges with, at an edge of the checker's tiles. Current density and dynamic voltage drop are checked by nothing. `doc/verification.rst` lists what was proved, what was simulated and what was not checked.

Open: no item. The pending list (`signoff/pending`) is empty, and every finding of the design review has its test or run (`doc/design_review.rst`). What sign-off and the project's checks did not cover is in the paragraph above and in `doc/verification.rst`.

## Releases

The repository carries branch `main`. Each release is the commit that records its clean-checkout sign-off run.

| Version | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | f46e437 | r10, r11, r13 | Revision A at 0.980 ns and revision B at 0.943 ns signed off on the frozen RTL |
| 1.0.1 | f4cbb0d | r16 | Functional ECO 1 (imaginary cross sums at their positive limit) on both revisions' routed databases |
| 1.1 | the commit that records run r22 | r20, r22 | Revision C at 0.909 ns by threshold-voltage swaps on revision B's database, its hand-off views, and the route markers of functional ECO 1 explained (run r21) |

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

This applies functional ECO 1 to a copy of the RTL (`make fix-rtl`) and runs `signoff run signoff/iqme.toml --only lock,design,bench,mutants,coverage` on it, the flow through global placement with `signoff run --early` and the floorplan and scan check on the placed database, the four-state X check, the prefetch check and the counter limits (`make counters`), all side by side. It ends with a line `ci: N passed, N failed`. CI runs it through `.ci/run`. `.ci/run` on a clean checkout of commit 8a09eb4 with an empty HOME gave `ci: 7 passed, 0 failed in 1063 s` (18 minutes, with the release build of run r22 running beside it), against an aim of 20 minutes. On commit c2abac8 it took 651 s (run r16).

## Building

`make` rebuilds every released database from the committed files into `build/`: revision A from synthesis through routing, GDS and its hold ECO stage (`flow/eco.tcl`), then revision B's round 1 (`eco/revb_round_1.tcl`) on A's final database. It then applies functional ECO 1 to both (`eco/cross_width.tcl`, `eco/route_nets.py` with `eco/check_routes.py`, `eco/cross_width_finish.tcl`), as `fix_a` for revision A and as round 2 of revision B, runs revision C's round 1 (`eco/revc_round_1.tcl`) on B's round 2, and synthesizes the patched RTL (`make fix-synth`), against which sign-off proves every revision. A stage reruns only when the content of its inputs changes. In run r16, one `make` without `-j` on 8 threads took 2 h 54 min for revisions A and B with the functional ECO, and revision C's round 1 takes about 16 minutes more (run r20). `make signoff` runs the whole sign-off command on the three revisions as delivered (`signoff/iqme.toml`, `signoff/iqme_b.toml` and `signoff/iqme_c.toml` for the last rounds) and the project's own checks on each database (four-state simulation, scan shift through every chain, clock skew and insertion delay, SLVT share, floorplan), and passes only when all three give `SIGNOFF PASS`. `make handoff` writes the views of each revision for chip integration into `build/handoff/A`, `B` and `C`, and checks the timing models against the flat databases (`doc/integration.rst`). `make path-classes` times revisions B and C at 0.909 ns by path class. Never run two `make` commands in one checkout at once: their stage stamps race, and one of them may rebuild from synthesis.

# iqme

iqme estimates the quadrature (IQ) mismatch of eight receive chains of an FMCW radar and keeps eight complex correction taps per chain. Every chirp it captures the 512-bin range spectra of the eight chains, correlates each bin with its mirror bin in three lanes, and accumulates the cross products and powers per chain and subband over a frame. At frame end a solver turns the sums into coefficients, projects them onto the taps through a programmable matrix and blends them into the previous taps. Four copies serve the SoC's 32 receive chains. The block is one flat level in ASAP7 with 12 SRAM macros, built with OpenROAD-flow-scripts, for 1.02 GHz (revision A, RTL frozen) and 1.06 GHz (revision B, by timing ECO rounds on revision A's routed database).

<img src="runs/iqme_layout.png" alt="Routed layout: SRAM columns, spines and signal wires from M3 up" width="360">

**Status: revision A signed off, revision B not started.** Revision A (0.980 ns) is routed to GDS, and its timing ECO database gave `SIGNOFF PASS` with every project check passing (run r08). Revision B (0.943 ns) has not been started, so the block as specified is not signed off yet. Figures name their run in `runs/runs.rst`.

**RTL freeze:** the RTL of commit 045869c is frozen for revision A. Later RTL changes need a reason from a report, a review or a failing test, named in the commit.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Main clock 1.02 GHz (0.980 ns), setup at SS, 0.63 V, 100 C | +24.4 ps (sign-off, extracted) | r08 | met |
| Hold at SS and FF | +25.9 ps at SS, +5.4 ps at FF (sign-off, extracted) | r08 | met |
| Main clock 1.06 GHz (0.943 ns) after ECO, at most 5% of instances | not started | | open |
| Ring clock 100 MHz; modes func and shift | both modes met by sign-off at SS, TT and FF | r08 | met |
| Clock skew at most 80 ps, insertion delay at most 350 ps, at SS | 43.8 ps, 315.7 ps with extracted parasitics | r07 | met |
| SLVT at most 28% of cells | 0.1% | r07 | met |
| Utilization 52%, 1.2:1, long side east-west | 51%, core 220.32 x 183.6 um | r07 | met |
| Signals M1 to M7, supply M8 and M9 | routed wires and pins checked | r07 | met |
| Static IR drop at most 3% per rail | 0.80% VDD, 0.85% VSS (SRAM powers as specified, an estimate) | r07 | met |
| Fill at most 32 cycles over 2,048 / LANES per chirp | 9.3 cycles (`chirp_cycles` 692, LANES = 3) | bench `test=workload` | met |
| About 47,000 placed cells (ceiling 94,000) | 47,907 without buffers and ties, 52,155 in all | r07 | met |

The SRAMs have typical timing views only, so paths through them and their power are estimates.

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
- Verilator 5, Icarus Verilog 13, Python 3

## Test command

```
make ci
```

This runs `signoff run signoff/iqme.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check of the placed design, and the four-state X check. It ends with a line `ci: N passed, N failed`. CI runs it through `.ci/run`. On a clean checkout with an empty HOME it took 31 minutes on an otherwise idle machine, most of it synthesis and placement.

## Building

`make` rebuilds every result from the committed files into `build/` (synthesis, floorplan, placement, clock tree, routing, GDS, then the timing ECO stage `flow/eco.tcl` on the routed database and its GDS), and a stage reruns only when the content of its inputs changes. It takes about 2 h 20 min on 8 threads, with a peak of 23 GB in detailed routing. `make signoff` runs the whole sign-off command on the ECO database and the project's own checks (four-state simulation, scan shift through every chain, clock skew and insertion delay, SLVT share, floorplan) and passes only on `SIGNOFF PASS`. `make handoff` writes the views for chip integration into `build/handoff/`.

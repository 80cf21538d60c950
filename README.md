# iqme

iqme estimates the quadrature (IQ) mismatch of eight receive chains of an FMCW radar and keeps eight complex correction taps per chain. Every chirp it captures the 512-bin range spectra of the eight chains, correlates each bin with its mirror bin in three lanes, and accumulates the cross products and powers per chain and subband over a frame. At frame end a solver turns the sums into coefficients, projects them onto the taps through a programmable matrix and blends them into the previous taps. Four copies serve the SoC's 32 receive chains. The block is one flat level in ASAP7 with 12 SRAM macros, built with OpenROAD-flow-scripts, for 1.02 GHz (revision A, to be frozen) and 1.06 GHz (revision B, by timing ECO rounds on revision A's routed database).

<img src="runs/iqme_place.png" alt="Placed layout" width="360">

**Status: not signed off.** Revision A is placed and has been taken through a first full pass; the RTL is not frozen yet and revision B has not been started. Figures name their run in `runs/runs.rst`.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Main clock 1.02 GHz (0.980 ns), setup at SS, 0.63 V, 100 C | +12 ps placed (r04); +20 ps at global route (r03), flow estimates | r03, r04 | open until sign-off |
| Hold at SS and FF | +10 ps after repair at global route (flow estimate) | r03 | open until sign-off |
| Main clock 1.06 GHz (0.943 ns) after ECO, at most 5% of instances | not started | | open |
| Ring clock 100 MHz; modes func and shift | constrained, `signoff --early` passes | r03 | open until sign-off |
| Clock skew at most 80 ps, insertion delay at most 350 ps | 59 ps, 391 ps (first routed tree, extracted) | r03 | insertion missed |
| SLVT at most 28% of cells | 0% placed with the committed flow (r04); 33.0% in r03, which allowed SLVT in synthesis | r04 | met at placement |
| Utilization 52%, 1.2:1, long side east-west | 50.7%, 220.32 x 183.6 um | r04 | met |
| Signals M1 to M7, supply M8 and M9 | as set and checked at placement | r03 | met at placement |
| Static IR drop at most 3% per rail | not run yet | | open |
| Fill at most 32 cycles over 2,048 / LANES per chirp | 9.3 cycles (`chirp_cycles` 692, LANES = 3) | bench `test=workload` | met |
| About 47,000 placed cells (ceiling 94,000) | 49,787 with LANES = 3 | r04 | met |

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

This runs `signoff run signoff/iqme.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check of the placed design, and the four-state X check. It ends with a line `ci: N passed, N failed`. CI runs it through `.ci/run`. On a clean checkout it took 59 minutes with other runs beside it (run r04), most of it synthesis and placement.

## Building

`make` rebuilds every result from the committed files into `build/` (synthesis, floorplan, placement, clock tree, routing, GDS), and a stage reruns only when the content of its inputs changes. `make signoff` runs the whole sign-off command and the project's own checks (four-state simulation, scan shift through every chain, clock skew and insertion delay, SLVT share, floorplan). `make handoff` writes the views for chip integration into `build/handoff/`.

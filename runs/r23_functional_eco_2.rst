r23: functional ECO 2 on the three revisions, and their sign-off
================================================================

A simulation of the delivered RTL at its ports found two faults (review rows H1 and H2). A ``MATRIX_DATA`` write that the ``clk`` side had taken was lost when the domain entered reset one or two edges later, because the reset cleared ``matrix_write`` and the matrix port's enables after the crossing had acknowledged the write. ``ZERO_CHAINS`` showed the solver's working bits during a solve. The new bench tests fail on the RTL with functional ECO 1 and pass with ``eco/functional_eco_2.patch``::

   MATRIX_DATA write to a5, clk in reset from edge 4 after its ring edge (3.759 ns), 4 cycles
   ERROR at 130882.430 ns, clk cycle 133554: tap 5 (chain 0, tap 5) is (3827, -1122), model (3892, -1029)
   ERROR at 101762.431 ns, clk cycle 103839: ring read of 0c gives 00000002, ZERO_CHAINS expected 00

``eco/functional_eco_2.tcl`` makes the same change on each delivered database. It takes the new D inputs of ``matrix_write``, ``matrix_ce`` and ``matrix_we`` from 29 cells mapped from ``eco/functional_eco_2_logic.sv``, adds the eight ``u_solver.kept_chains`` flops beside their working bits on the same clock leaves, moves the status crossing's eight loads of ``ZERO_CHAINS`` to them, and removes the two cells of old logic that no longer drive anything. Every other cell is locked, and the route and finish steps of functional ECO 1 follow.

Rebuild on a new machine
------------------------

The machine had been replaced, so ``make`` first rebuilt release 1.1's stages from the committed files on 8 threads, with two ``make`` processes side by side after revision A's hold ECO stage. They came out as before: functional ECO 1's route stage took nine router runs on both revisions and left 11 markers, and revision C's round made the same 889 swaps (-26.7 ps to +5.0 ps).

Three builds
------------

.. list-table::
   :header-rows: 1

   * - Build
     - What failed
     - Fix
   * - 1
     - Sign-off of ``fix2_a`` (a trial run): ``lvs`` found 4 shorts on M2 between held wires and the new flops' own metal, for example ``_02116_ to the inside of u_solver.kept_chains[2]``. The router checks only the nets it routes, and a flop has M2 shapes inside it.
     - ``eco/cell_overlaps.py`` lists the held nets with a shape within a layer's spacing of a new cell's metal, and those are routed again (12 on each revision).
   * - 2
     - ``SIGNOFF PASS`` on all three revisions, but the floorplan check failed on each: ``clk chains differ by 9 flops (at most 1)``. Each new flop followed its working bit, and all eight working bits lie on one chain.
     - Each new flop joins one of the shortest ``clk`` chains, after that chain's flop nearest to it (3 to 56 um away). The chains then have 325 and 326 flops. Hold repair now releases the held cells, because the resizer refused a buffer whose loads were held, and the script fails if it resizes one.
   * - 3
     - nothing (below)
     -

In build 3 the route stage took six router runs on each revision. Its checker then left 4 markers that touch a routed net and that no release of held nets clears, as functional ECO 1's stage left 11 (run r21), for sign-off's routing check and DRC deck to judge. 81 nets were routed again, 12 of them held nets that touch a new cell. The finish step needed no swap.

.. list-table:: Flow's timer at SS, worst setup and hold (FF) before and after functional ECO 2
   :header-rows: 1

   * - Revision
     - Before
     - After
   * - A (0.980 ns)
     - +5.1 ps, +5.4 ps
     - +5.1 ps, +5.4 ps
   * - B (0.943 ns)
     - +5.2 ps, +5.4 ps
     - +5.2 ps, +5.4 ps
   * - C (0.909 ns)
     - +5.0 ps, +5.4 ps
     - +5.0 ps, +5.4 ps

``make NUM_CORES=10 signoff`` on the databases of build 3, two whole runs side by side, beside ``make handoff`` (excerpt)::

   XCHECK PASS
   SCAN PASS
   PASS clock_tree: 4899 sinks, insertion delay 316.4 ps (at most 350), skew 44.5 ps (at most 80)
   PASS scan_chains: 16 chains, scan_in[i] to scan_out[i], clk chains of 325 326 flops, ring_clk chain of 213
   PASS  frozen       6 of 6 items passed, 157 s
           note: clock_tree: frozen.except allows 14 changes
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  lvs          7 of 7 items passed, 253 s
   PASS  rtl          7 of 7 items passed, 1518 s
   SIGNOFF PASS iqme: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqme_b-3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqme_c-2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   failed steps: none
   signoff: 19 passed, 0 failed

.. list-table:: Sign-off figures with functional ECO 2
   :header-rows: 1

   * - Figure
     - A (``iqme``)
     - B (``iqme_b-3``)
     - C (``iqme_c-2``)
   * - Setup at SS, hold at FF
     - +5.06 ps, +5.38 ps
     - +5.19 ps, +5.38 ps
     - +5.05 ps, +5.38 ps
   * - Instances touched since revision A's hold ECO database (budget 2,607)
     - 251 (``eco_rounds.csv``)
     - 321
     - 1,201
   * - Power on ``test=workload`` (estimate)
     - 72.96 mW
     - 74.13 mW
     - 75.36 mW
   * - Static drop, VDD and VSS
     - 0.80%, 0.85%
     - 0.81%, 0.86%
     - 0.82%, 0.87%

On the function side, sign-off ran on the RTL with both patches: lines 798 of 801, branches 385 of 387, mutants 30 of 30 and 18 of 20 in control logic, and the final netlist equal to the RTL at 5,149 of 5,150 registers (the one left rests on 64 random runs of 20,000 cycles, as before). Each ECO 2 database adds 234 cells against revision A's hold ECO database (194 of functional ECO 1, 37 new and 3 renamed), removes 5 (2 and the 3 renamed) and routes 457 nets again over both ECOs. ``make handoff`` wrote the views of all three revisions, and the model check passed on each with largest differences 8.19 ps at SS and 4.93 ps at FF.

Not run
-------

- A rebuild of release 1.2 from a clean checkout, and ``signoff run --release``.
- ``make drc-review`` and ``make route-markers`` on the new databases. Sign-off's own DRC windows passed on each.
- ``make path-classes`` on the new databases. ``make clock-drive`` ran: the same worst slack for every driver as before, with the latest sink 0.3 to 0.5 ps later.

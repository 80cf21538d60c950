r14: both patched revisions through sign-off, and the routing markers of functional ECO 1
==========================================================================================

A clean checkout of commit 0da6f22, with the locked limits beside it, ran ``make signoff`` on 8 threads into an empty build folder. It rebuilt revision A, its hold ECO stage and revision B's round 1 in 1 h 33 min, applied functional ECO 1 to both (``fix_a`` and round 2 of revision B) and signed both off side by side.

Functional ECO 1 on that build:

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Revision B
   * - ``repair_design`` on the patch's nets
     - 1 net over slew, 2 buffers: 194 cells
     - 1 net over slew, 2 buffers and 1 resize: 194 cells
   * - Router (held wires as special nets)
     - 10 markers, 19 held nets released, then 0
     - the same
   * - Worst setup at SS after the change, after swaps (flow's timer)
     - -25.6 ps, +5.6 ps (11 swaps)
     - -62.6 ps, +5.2 ps (37 swaps)

Sign-off of both (``build/signoff/iqme.log``, ``build/signoff/iqme_b-2.log``)::

   SIGNOFF FAIL iqme (not signed off): 25 passed; failed: routing, drc, lvs, electrical
   SIGNOFF FAIL iqme_b-2 (not signed off): 25 passed; failed: routing, drc, lvs, electrical
   FAIL  lvs          fail pending/gds/wires: nothing fails under the pending row iqme*:lvs:gds/wires: remove the row
   FAIL  electrical   fail pending/*: nothing fails under the pending row iqme*:electrical: remove the row
   FAIL  routing      fail rules/Corner_Spacing/M2: 13 ... fail rules/Corner_Spacing/M3: 23 ...
                      fail rules/Lef58EolKeepOut/M3: 3 ...
   FAIL  drc          fail rule/M2.S.6: 9 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
                      fail rule/M3.S.6: 17 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The two fixes of run r12 held: the patch's slew and load and the GDS wires passed, so only their pending rows failed. Equivalence with the patched RTL, the frozen table, slack at every corner and mode, the bench, coverage, mutants, crossings, constraints, clocks, power and IR drop passed on both. The project's checks passed on both databases (X check, scan shift, clock tree with 315.9 ps insertion and 44.0 ps skew, SLVT 0.2%, floorplan). ``make handoff`` on the same databases passed its model check on both revisions (largest difference 8.18 ps, ``ring_out_data[2]`` setup at SS), and ``scripts/eco_rounds.sh`` read round 2 of revision B as 35 resized and 194 added cells and 166 nets routed again.

The routing check and the DRC deck found the same fault: 39 places, all inside the patch's area, where a routed net's wire end stands corner to corner with a held net's wire closer than 20 nm, or inside its end-of-line keep-out. The router had reported 0 markers because it checks those two rules incompletely against the held wires, which ``eco/route_nets.py`` lends to special nets for the run. The router's own checker (``drt::check_drc``) on the finished database, with every wire back in its own net, finds all 39 (``eco/check_routes.py``), plus two markers of one routed net alone that sign-off does not report.

Two ways to clear them were tried on revision A's database:

.. list-table::
   :header-rows: 1

   * - Try
     - Markers with a routed net and a held net, run by run
     - Result
   * - Release the held net of each marker, to be routed again
     - 47, 44, 29, 17, 19, 22 (eight runs)
     - each release made new markers against other held nets. Stopped
   * - An obstruction at each marker's box in the next fresh run, dropped where a routed pin needs it
     - 39, 13, 8, 5 in the first runs
     - the stage as committed, up to 20 runs

A whole router run over the database with held nets as plain nets without guides was tried once as well: its first pass took 8.5 minutes and left 514 markers, so it was stopped.

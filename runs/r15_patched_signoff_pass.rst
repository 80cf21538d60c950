r15: functional ECO 1 routed around its markers, both patched revisions signed off
==================================================================================

The checkout of run r14 (a clean clone of commit 0da6f22) was brought to commit aec0508, which changes only the route stage of functional ECO 1 (``eco/route_nets.py``, ``eco/check_routes.py`` and the Makefile loop). ``make -j2 fix_a revb`` on 8 threads each reran only that stage and what follows it, for both revisions side by side, and ``make signoff`` ran there. It is not a clean-checkout run of aec0508.

The route stage took nine router runs on each revision, with the same result on both:

.. list-table::
   :header-rows: 1

   * - Run
     - Router
     - Checker on the finished database
   * - 1
     - 10 markers against held wires: 19 held nets released
     -
   * - 2
     - 0 markers
     - 47 markers with a routed net: 39 obstructions
   * - 3
     - 3 markers against obstructions: 2 dropped, 7 held nets released
     -
   * - 4
     - 0 markers
     - 22: 11 obstructions
   * - 5
     - 1 marker against an obstruction: 2 dropped, 1 held net released
     -
   * - 6 to 8
     - 0 markers
     - 18, 13, 13: 7, 2 and 2 obstructions
   * - 9
     - 0 markers
     - 11, none against a held net: the database stands

In all, 27 held nets were routed again and 57 obstructions stood in the last run. The 11 markers left to sign-off were each on one routed net alone, or between two routed nets, around y = 75.8 um; sign-off's routing check and DRC deck found none. Timing after the change and after threshold-voltage swaps (flow's timer at SS): revision A -25.2 ps to +5.1 ps with 12 swaps, revision B -62.2 ps to +5.2 ps with 40.

::

   SIGNOFF PASS iqme: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqme_b-2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   signoff: 13 passed, 0 failed

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - Figure
     - Revision A (``iqme``)
     - Revision B round 2 (``iqme_b-2``)
   * - Worst setup at SS
     - +5.1 ps at 0.980 ns
     - +5.2 ps at 0.943 ns
   * - Worst hold
     - +5.4 ps
     - +5.4 ps
   * - Power, static drop VDD / VSS
     - 72.9 mW, 0.80% / 0.85%
     - 74.1 mW, 0.81% / 0.86%
   * - Cells touched by ECO rounds (``[frozen]``)
     -
     - 276 (0.53% of 52,155)

``lock`` ran beside the locked limits and passed. The project's checks passed on both databases: X check, scan shift through all 16 chains, clock tree 315.9 ps insertion and 44.0 ps skew, SLVT 0.2% of 52,349 cells, floorplan. The hand-off script and the model check, run on the same databases, passed on both revisions (largest difference 8.19 ps, ``ring_out_data[2]`` setup at SS; 4.93 ps at FF), and the round table read round 2 of revision B as 38 resized and 194 added cells and 174 nets routed again.

``signoff run --release`` on the same databases and checkout (``-D results=build/flow/results/asap7/iqme/fix_a`` for ``iqme``, ``-D round=2`` for ``iqme_b``, each with its own ``--out``)::

   SIGNOFF PASS iqme: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iqme_b-2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run: a clean-checkout ``make signoff`` of the commit to be tagged, which release 1.0.1 needs, with the release bars on its databases.

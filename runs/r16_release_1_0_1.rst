r16: release 1.0.1 rebuilt from a clean checkout, and the release bars
======================================================================

Release 1.0.1 is tag ``v1.0.1``. A clean clone of commit c2abac8, with the locked limits beside it so that ``lock`` had something to compare, ran ``make signoff NUM_CORES=8`` from an empty ``build/``. The commit that carries this record and the tag differs from c2abac8 only in text: this record, the table of runs, the README and three pages of ``doc/`` (review, verification, integration) that name this run. The flow's inputs, the sign-off configurations and ``runs/signoff.csv`` are unchanged.

Times on this machine, one ``make`` without ``-j``: revision A from synthesis through routing 50 minutes and its hold ECO stage and GDS 10 minutes more, functional ECO 1 on revision A 55 minutes, revision B's round 1 6 minutes, functional ECO 1 as round 2 of revision B 53 minutes, and the whole sign-off of both revisions side by side 34 minutes: 3 h 28 min in all.

The route stage of functional ECO 1 repeated run r15 exactly on both revisions: nine router runs, 27 held nets routed again, 57 obstructions in the last run, and 11 checker markers left to sign-off, each on one routed net alone or between two routed nets::

   check_routes: nothing to release, 11 markers left to sign-off, 6_0_fix_route.odb stands

``make signoff`` (excerpt of its log)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 600 s
   PASS  drc          3 of 3 items passed, 1734 s
   SIGNOFF PASS iqme: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqme_b-2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS clock_tree: 4891 sinks, insertion delay 315.9 ps (at most 350), skew 44.0 ps (at most 80)
   PASS slvt_share: 0.2% of 52349 cells (at most 28%)
   SCAN PASS
   XCHECK PASS
   failed steps: none
   signoff: 13 passed, 0 failed

Sign-off wrote its figures into ``runs/signoff.csv`` under ``iqme`` and ``iqme_b-2``, and the file came out unchanged: every figure equals run r15's (setup +5.1 ps at 0.980 ns for A and +5.2 ps at 0.943 ns for B, hold +5.4 ps on both, 72.9 and 74.1 mW, 276 cells touched by the ECO rounds), so the flow repeated exactly on 8 threads from an empty build.

``signoff run --release`` on the same databases and checkout (``-D results=build/flow/results/asap7/iqme/fix_a`` for ``iqme``, ``-D round=2`` for ``iqme_b``, each with its own ``--out``, 7 threads each, side by side)::

   SIGNOFF PASS iqme: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iqme_b-2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff NUM_CORES=8`` on the same databases wrote both revisions' views and ran the timing-model check: every port of both revisions within 10 ps in both modes and corners (230 ports each), largest difference 8.19 ps at SS (``ring_out_data[2]`` setup) and 4.93 ps at FF (``ring_out_data[1]`` setup), as in run r15. The round table read round 1 of revision B as 44 resized cells, round 2 as 38 resized, 194 added and 174 nets routed again (276 touched in all, 0.53%), and revision A's fix as 12 resized and 194 added.

``.ci/run`` on another clean clone of c2abac8, not beside the locked limits, with an empty HOME and this build running beside it: ``ci: 7 passed, 0 failed in 651 s``.

The logs and databases of this run stay on the build machine and are not committed; the lines above are copied from them.

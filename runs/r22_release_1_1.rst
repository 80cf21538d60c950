r22: release 1.1 rebuilt from a clean checkout, and the release bars
====================================================================

Release 1.1 adds revision C. A clean clone of the project, with the locked limits beside it, was made at commit c53a88f into an empty ``build/`` and brought to commit 0d5d096 (revision C's round 1) by ``git pull`` before its first stage that 0d5d096 changed. Every stage was built in that clone, on 8 threads. Commits after 0d5d096 change only text and ``scripts/signoff.sh`` (below), so the flow's inputs and the sign-off configurations are those of the release commit.

The build did not go straight through, and the record keeps each stop:

* ``make all`` built revision A through clock tree synthesis. Its detailed routing was stopped by the kernel for memory (23 GB) while a sign-off run of revision C and other jobs ran beside it in the working checkout. The stage reran from its start.
* A ``make -j2`` to build the revisions side by side was stopped at once, because ``-j`` reaches the flow's own make, which then ran two synthesis steps of the patched RTL at once and failed. It is never used.
* ``make all`` then built revision A's routing, final stage and hold ECO stage. From there two ``make`` processes ran side by side: ``make fix_a fix-synth`` (63 minutes) and ``make revb revc`` with revision A's stage stamps held by ``-o`` (82 minutes), so that neither touched the other's stamps.
* ``make NUM_CORES=15 signoff`` (27 minutes, all stages up to date) passed every project check and gave ``SIGNOFF PASS`` on revisions B and C. With all three whole runs side by side, the kernel stopped the router's checker of revision A's ``routing`` check for memory (9.5 GB)::

     ERROR routing      5 of 6 items passed, 233 s
             error rules: openroad exited with -9
     SIGNOFF FAIL iqme (not signed off): 28 passed; failed: routing

  Revision A's whole run was repeated alone with the same command as in ``scripts/signoff.sh`` (below), beside revision B's release run. ``scripts/signoff.sh`` now runs at most two whole runs side by side. After the release bars, ``make NUM_CORES=15 signoff`` ran again in the same clone at commit 593dc88 with that script: ``SIGNOFF PASS`` on all three revisions, ``failed steps: none``, ``signoff: 19 passed, 0 failed``, in 32 minutes, and runs/signoff.csv came out unchanged.

Every database came out the same as in the working build: the final netlists of ``fix_a``, ``revb_1``, ``revb_2`` and ``revc_1`` and revision B's final DEF have the same checksums as those of run r16 and run r20, functional ECO 1's route stage took nine router runs on both revisions and left the same 11 markers, and revision C's round made the same 889 swaps.

``make signoff`` (excerpt of its log)::

   XCHECK PASS
   PASS clock_tree: 4891 sinks, insertion delay 315.9 ps (at most 350), skew 44.0 ps (at most 80)
   PASS slvt_share: 1.3% of 52349 cells (at most 28%)
   SIGNOFF PASS iqme_b-2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqme_c-1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   failed steps: iqme signoff
   signoff: 18 passed, 1 failed

Revision A's whole run, alone (``signoff run signoff/iqme.toml -j 8 -D results=build/flow/results/asap7/iqme/fix_a --out build/signoff/iqme --record``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 202 s
   PASS  routing      6 of 6 items passed, 495 s
   PASS  drc          3 of 3 items passed, 994 s
   SIGNOFF PASS iqme: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same databases and checkout, each with its own ``--out``, two at a time::

   SIGNOFF PASS iqme_b-2: 30 passed; not applicable: antenna, rebuilt, levels, faults   (7 threads, 20 min 33 s)
   SIGNOFF PASS iqme_c-1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (7 threads, 19 min 49 s)
   SIGNOFF PASS iqme: 30 passed; not applicable: antenna, rebuilt, levels, faults       (7 threads, 18 min 48 s)

Sign-off wrote its figures into ``runs/signoff.csv`` under ``iqme``, ``iqme_b-2`` and ``iqme_c-1``, and the file came out unchanged against the working build's: revision A +5.1 ps setup at 0.980 ns, revision B +5.2 ps at 0.943 ns, revision C +5.0 ps at 0.909 ns, hold +5.4 ps on all three, 72.9, 74.1 and 75.3 mW, 276 and 1,156 cells touched by the ECO rounds. ``make handoff`` in the same clone wrote the views of the three revisions, and the model check passed on each with largest differences of 8.19 ps at SS and 4.93 ps at FF.

Times on this machine, on 8 threads: revision A from synthesis through routing and its hold ECO stage about 1 h 10 min of stage time (its routing 33 minutes), functional ECO 1 on revision A 63 minutes beside revision B's round 1 (7 minutes), functional ECO 1 as round 2 of revision B (60 minutes) and revision C's round 1 (15 minutes), and the whole sign-off 27 minutes with all stages up to date.

Not run: ``make drc-review`` and ``make route-markers`` on this build, whose databases are the same as those of runs r18 and r21.

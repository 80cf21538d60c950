r18: the DRC deck on further draws of windows
==============================================

Sign-off runs the kit's DRC deck on 88 of the die's 437 windows of 10 um, and ``--seed`` draws others. To check more of each delivered layout, we ran ``signoff run --only drc`` with seeds 2 to 16 on revision A and 2 to 11 on revision B, on the databases of the clean-checkout run r16 in its own clone (commit c2abac8), 14 threads each, one after another. These are the commands of ``make drc-review``, which was added after the runs and counts the windows at its end. Each run took about 5 minutes on A and 6 to 7 minutes on B.

Every run passed, with no marker in any rule that stock blocks do not also break::

   PASS  drc          3 of 3 items passed, 330 s
   SIGNOFF PARTIAL iqme (not signed off): 1 passed; not run: lock, design, ...

``scripts/drc_windows.py`` then told the windows of all draws apart by the bounding boxes of their shapes on each layer, counting sign-off's own draw of run r16 as well::

   revision A: drc_windows: 1408 windows drawn in 16 runs, 233 distinct of 437 (53.3%)
   revision B: drc_windows: 968 windows drawn in 11 runs, 211 distinct of 437 (48.3%)

.. list-table::
   :header-rows: 1

   * - Revision
     - Draws
     - Distinct windows checked
     - Markers in judged rules
   * - A, before (run r16)
     - 1
     - 88 of 437
     - 0
   * - A, after
     - 16
     - 233 of 437
     - 0
   * - B, before (run r16)
     - 1
     - 88 of 437
     - 0
   * - B, after
     - 11
     - 211 of 437
     - 0

The draws overlap far more than independent uniform draws would: the second draw on A added only 38 new windows, and the last nine added 42 between them. So more seeds would add little, and 204 windows of A and 226 of B were still not checked by the deck. Sign-off's routing check, which runs the router's checker with the technology LEF's rules over the whole die, passed there, but the deck's own rules were not run on them. The script fails on a run folder whose drc check did not pass, whose report does not say how many windows were drawn, or whose window layouts do not match that number (seen on a folder with an errored run and on one without a report).

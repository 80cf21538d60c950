Runs
====

Each row is one implementation run. Slack is at the slow corner (SS, 0.63 V, 100 C) from the flow's own report of that stage, with 5% derates and the specification's uncertainty; hold is the worst of SS and FF. Area is the standard-cell area without macros, taps and fill. A dash means that the stage was not reached or the figure not taken.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - r01 synthesis, four and three lanes
     - a868e81
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 6,316 / 5,847
     - 51,814 / 48,387
   * - r02 first placement, three lanes, adder as written
     - 9eadcc3
     - placement
     - -40
     - -265
     - -
     - -
     - -
     - -
     - -
   * - r03 first full pass, prefix adder kept
     - 352360a
     - detailed route
     - +20 (global route)
     - 0
     - +10
     - 0
     - 1
     - 6,704
     - 48,966
   * - r04 clean-checkout placement by ``make ci``
     - 9076a35
     - placement
     - +12
     - 0
     - -13 (before the tree)
     - -
     - -
     - 6,746
     - 49,787
   * - r05 clock tree with trunk and halves, on r03's placement
     - 29faaa0
     - clock tree
     - +6
     - 0
     - +10
     - -
     - -
     - -
     - -
   * - r06 whole sign-off of r03's final database (sign-off's figures)
     - 1424555
     - sign-off
     - +39.5
     - 0
     - +3.8
     - -
     - 1
     - 6,860
     - 51,836
   * - r07 revision A from a clean build, whole sign-off (sign-off's figures)
     - 045869c
     - GDS, sign-off
     - +24.4
     - 0
     - -3.3
     - 0
     - 0
     - 6,835
     - 52,155
   * - r08 hold ECO by threshold-voltage swaps on r07, whole sign-off (sign-off's figures)
     - fd1b80d
     - sign-off, PASS
     - +24.4
     - 0
     - +5.4
     - 0
     - 0
     - 6,835
     - 52,155
   * - r09 ``scan_en`` timed in shift, on r08's database (sign-off timing only)
     - ed1a871
     - sign-off timing
     - +24.4
     - 0
     - +5.4
     - 0
     - 0
     - 6,835
     - 52,155
   * - r10 revision A from a clean checkout, whole sign-off with the locked outline (sign-off's figures)
     - 8858849
     - sign-off, PASS
     - +24.4
     - 0
     - +5.4
     - 0
     - 0
     - 6,835
     - 52,155
   * - r11 revision B at 0.943 ns, round 1 of threshold-voltage swaps on r10, whole sign-off (sign-off's figures)
     - 8858849
     - sign-off, PASS
     - +5.0
     - 0
     - +5.4
     - 0
     - 0
     - 6,835
     - 52,155
   * - r12 functional ECO 1 on revision A's database and as revision B's round 2, first sign-off of B stopped (flow's timer, B at 0.943 ns)
     - 39b7bc6
     - ECO routed, sign-off partial
     - +5.2
     - 0
     - +5.4
     - 0
     - 0
     - -
     - 52,155 and 192 patch cells
   * - r13 release 1.0 (tag v1.0) rebuilt from a clean checkout, whole sign-off and the release bars of both revisions
     - f46e437
     - sign-off, PASS
     - +24.4 / +5.0
     - 0
     - +5.4
     - 0
     - 0
     - 6,835
     - 52,155
   * - r14 clean checkout with functional ECO 1 on both revisions, whole sign-off of both (sign-off's figures, A / B); routing and DRC failed in the patch's area
     - 0da6f22
     - sign-off, FAIL (routing, drc)
     - +5.6 / +5.2
     - 0
     - +5.4
     - 0
     - 39 markers
     - 6,856
     - 52,349
   * - r15 functional ECO 1's route stage with obstructions on the r14 checkout, whole sign-off and release bars of both patched revisions (sign-off's figures, A / B)
     - aec0508
     - sign-off, PASS
     - +5.1 / +5.2
     - 0
     - +5.4
     - 0
     - 0
     - 6,856
     - 52,349
   * - r16 release 1.0.1 (tag v1.0.1) rebuilt from a clean checkout, whole sign-off, release bars and hand-off of both patched revisions (sign-off's figures, A / B)
     - c2abac8
     - sign-off, PASS
     - +5.1 / +5.2
     - 0
     - +5.4
     - 0
     - 0
     - 6,856
     - 52,349
   * - r17 driver on ``clk`` against slack and insertion delay, on r16's databases of both revisions (own script, A / B)
     - c2abac8 (databases)
     - probe of the final databases
     - +5.06 / +5.15
     - -
     - +5.38
     - -
     - -
     - -
     - -
   * - r18 DRC deck on further draws of windows (``--seed``), on r16's databases of both revisions
     - c2abac8 (databases)
     - DRC review, PASS
     - -
     - -
     - -
     - -
     - 0 (233 / 211 of 437 windows)
     - -
     - -
   * - r19 revision B's delivered database timed at revision C's 0.909 ns, by path class (own script)
     - c2abac8 (databases)
     - probe of the final database
     - -26.7
     - -3,890.2
     - +5.4
     - -
     - -
     - -
     - -
   * - r20 revision C round 1, 889 threshold-voltage swaps, and its sign-off ``iqme_c-1`` (sign-off's figures)
     - 0d5d096
     - sign-off, PASS
     - +5.0
     - 0
     - +5.4
     - 0
     - 0
     - 6,856
     - 52,349
   * - r21 router markers left by functional ECO 1's route stage, on r16's databases of revisions A and B (own scripts)
     - c2abac8 (databases)
     - probe of the final databases
     - -
     - -
     - -
     - -
     - 11 markers each, none a violation
     - -
     - -
   * - r22 release 1.1 rebuilt from a clean checkout, whole sign-off, release bars and hand-off of the three revisions (sign-off's figures, A / B / C)
     - 0d5d096
     - sign-off, PASS
     - +5.1 / +5.2 / +5.0
     - 0
     - +5.4
     - 0
     - 0
     - 6,856
     - 52,349
   * - r23 functional ECO 2 on the three revisions (``fix2_a``, ``revb_3``, ``revc_2``), whole sign-off and hand-off (sign-off's figures, A / B / C)
     - 39178f8
     - sign-off, PASS
     - +5.1 / +5.2 / +5.0
     - 0
     - +5.4
     - 0
     - 0
     - 6,861
     - 52,384

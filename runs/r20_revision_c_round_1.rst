r20: revision C, round 1 and its sign-off
=========================================

Round 1 (``eco/revc_round_1.tcl``, ``make revc``) starts from revision B's delivered database, the clean-checkout build of run r16, and swaps threshold voltage alone. On the worst setup path at SS it swaps the data cell with the longest stage delay that has a faster twin (RVT to LVT, LVT to SLVT), keeps the swap only if the path's slack grows and the worst hold slack of both corners stays at +5 ps or more, and repeats until every path has +5 ps in the flow's timer. The constraints are ``constraints/iqme_c_flow.sdc`` (0.909 ns, ``scan_en`` left free). The script ran for 11.5 minutes and the final report and GDS 4 minutes more. A first run of the same script on a copy of the database gave the same 889 swaps and figures.

From the round's log::

   eco: before the repair
   worst slack max -26.7
   worst slack min 5.4
   tns max -3890.2
   eco: 100 swaps, worst setup -19.8 ps
   eco: 400 swaps, worst setup -6.9 ps
   eco: 700 swaps, worst setup 1.2 ps
   eco: 889 swaps
   eco: after the repair
   worst slack max 5.0
   worst slack min 5.4
   tns max 0.0

The 889 swaps went to 886 cells, since three cells went from RVT to LVT and later to SLVT. 568 swaps were from LVT to SLVT and 321 from RVT to LVT. By the endpoint of the path that asked for them, 701 were on lane paths, 101 on the accumulator, 86 on the solver multiplier and one on the frame counters. Most swapped cells are the XOR2 cells of the multipliers and squares (335) and the placement buffers that fan out their operands (126 BUFx2 and BUFx3). No flop, clock buffer or clock gate was swapped. ``scripts/eco_rounds.sh`` reads the round as 886 cells resized, none added, removed or moved, and no net routed again, so the wires of revision B stand unchanged.

.. list-table:: Before and after, setup at SS and hold at FF, 0.909 ns
   :header-rows: 1

   * - Figure
     - Revision B's database
     - After round 1
   * - Worst setup, flow's timer
     - -26.7 ps
     - +5.0 ps
   * - Total negative slack
     - -3,890.2 ps
     - 0
   * - Endpoints below +5 ps (``scripts/path_classes.tcl``)
     - 343
     - 0
   * - Worst hold, flow's timer
     - +5.4 ps
     - +5.4 ps
   * - SLVT cells (``scripts/check_vt_share.tcl``)
     - 128 (0.2%)
     - 696 (1.3%)

The worst path of each class after the round (``scripts/path_classes.tcl``, which ``make path-classes`` runs)::

   u_lane[2].d[10]/QN -> u_lane[2].product_bd[19]/D                         +5.0 ps
   u_lane[0].cross_im[6]/QN -> u_accumulator.tree_a_im[26]/D                +5.2 ps
   u_solver.tag_first[2]/QN -> u_solver.accumulator[39]/D                   +5.5 ps
   u_frame.chirps[11]/QN -> u_frame.frame_chirps[3]/D                       +8.7 ps
   tap_ready -> u_solver.stream_count[5]/D                                  +11.0 ps

Sign-off (``signoff run signoff/iqme_c.toml -D round=1``, 6 threads, in the working checkout beside the release build)::

   PASS  frozen       5 of 5 items passed, 107 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  ir           2 of 2 items passed, 710 s
   figures: ... power_mw=75.344 period_ns=0.909 setup_slack_ns=0.005047 hold_slack_ns=0.005377 ... eco_touched_cells=1156
   SIGNOFF PASS iqme_c-1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off counts 1,156 instances that differ from revision A's final database, and the sum of the rounds' counts is 1,162, because six cells that revision B's round 1 swapped were swapped again. Hold is +5.4 ps at FF and +26.0 ps at SS in both modes, on the same paths as in revision B. Static IR drop is 0.82% on VDD and 0.87% on VSS, and power on the workload at 0.909 ns is 75.3 mW, 1.7% over revision B's 74.1 mW (the SRAMs' fixed power and leakage do not grow with the clock). The project's checks on the round's database passed: clock tree 315.9 ps insertion delay and 44.0 ps skew over 4,891 sinks, SLVT 1.3%, floorplan and scan chains, and scan shift through all 16 chains.

Nothing in this run was left unchecked beyond what every sign-off leaves (the DRC deck's drawn windows, the SRAMs' typical views). The clean-checkout sign-off of all three revisions is run r22.

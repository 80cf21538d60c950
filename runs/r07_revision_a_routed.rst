r07: revision A from a clean build to GDS, and its whole sign-off
=================================================================

``make final`` rebuilt revision A at commit 045869c from synthesis to GDS on 8 threads in 2 h 1 min, with the RTL fixes that run r06 called for, the 2.16 um gap between the sums macros and the clock tree of run r05. ``make signoff`` then ran the whole sign-off command and the project's own checks on the final database.

Flow
----

Global routing had no overflow, with 11.6% of the routing resources used and 400 mm of wire. Repair at global routing reached its margins of 10 ps::

       0* |  ...  |  -24.070 |     -158.2 |     -430.7 |    127 | u_accumulator.mantissa_re\[13\]$_SDFFCE_PP0P_/D
    final |  ...  |   10.014 |        0.0 |        0.0 |      0 | u_lane\[1\].square_d\[22\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 137 hold buffers.

Detailed routing took 1 h 10 min with a peak of 23.2 GB. The markers fell from 10,963 to 923, 487, 24, 3, 3 and 0. The placed design measures 51% (20,767 um2 of cells and macros in the core).

Clock tree
----------

With the extracted parasitics at SS, the project's clock check reads::

   Latency:    min 271.9 ps at u_capture.write_data[247]$_DFFE_PP_/CLK
               max 315.7 ps at u_solver.element_next[27]$_DFFE_PP_/CLK
   SRAMs:      277.9 to 309.8 ps
   Skew:       43.8 ps
   PASS clock_tree: 4891 sinks, insertion delay 315.7 ps (at most 350), skew 43.8 ps (at most 80)

The placement estimate of the same tree had read 344.0 ps and 50.0 ps. Sign-off's port skew at SS is 19.7 ps for ``clk`` against its bar of 49 ps, and the worst clock pin slew at TT is 16.4 ps.

Sign-off
--------

The verdict was ``SIGNOFF FAIL iqme (not signed off): 27 passed; failed: slack``. Setup passed everywhere, and hold missed at FF by 3.3 ps on two endpoints, in both modes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Endpoint of the worst hold path
   * - func, SS
     - +24.4
     - +24.6
     - ``u_registers.solves[9]`` scan input
   * - func, TT
     - +174.0
     - +8.4
     - same
   * - func, FF
     - +244.5
     - -3.3
     - same; also ``u_profile_c1`` ``wd_in[121]`` at -0.6
   * - shift, SS, TT, FF
     - +4,167 or more
     - as in func
     - same

The worst hold path is a scan link from the sequencer in spine A (west half of the tree) to the registers block in the east half, whose clock arrives 51 ps later. The flow's hold repair at global routing had left it above its 10 ps margin with estimated parasitics, and the flow's final report times setup alone. The worst setup path is a lane multiplier (``u_lane[0].b[3]`` to ``product_bd[18]``).

Every other check passed: equivalence with the RTL with ``scan_en`` at 0 (proved, except one of 16,785 compare points, ``u_accumulator.mantissa_power[23]``, which rests on 20,000 random cycles), gate-level simulation of both netlists, crossings, structure, clocks, electrical, routing (0 markers, opens and shorts), LVS, DRC, coverage, mutants and power. Power on ``test=workload`` is 72.9 mW, and the static drop is 0.80% on VDD and 0.85% on VSS, both worst at the power sums macro. The DRC deck ran on 88 of 437 windows and left 40,566 markers in 14 rules that stock blocks also break, which the command does not judge; the largest classes are V7.M8.AUX.2 (11,263), V4.M5.AUX.2 (11,181), V2.M3.AUX.2 (5,451), V6.M7.AUX.2 (3,992) and M1.S.2 (3,038). Sign-off counts 47,907 cells without buffers and ties.

The project's checks passed: four-state simulation, scan shift through all 16 chains, clock tree, SLVT share (0.1%) and the floorplan check on the routed wires.

The hold miss is closed by the timing ECO stage of run r08.

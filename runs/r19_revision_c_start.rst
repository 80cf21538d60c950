r19: revision B's database at revision C's clock
================================================

Revision C starts from revision B's delivered database (round 2, from the clean-checkout build of run r16). We timed it with revision C's functional constraints (``constraints/iqme_c_func.sdc``: 0.909 ns, 27.3 ps setup uncertainty, the port budgets as shares of the new period) at SS with the final parasitics. ``scripts/path_classes.tcl`` puts every endpoint's worst path within 200 ps of the +5 ps margin into a class by its start and end, and reports each class's worst path and the sums macros' read and write paths. ``make path-classes`` runs it on this database and on revision C's last round. The flow's timer in round 1's first lines gives the same worst and total negative slack (-26.7 ps, -3,890.2 ps).

.. list-table:: Setup at SS, 0.909 ns
   :header-rows: 1

   * - Class
     - Worst (ps)
     - TNS (ps)
     - Failing
     - Below +5 ps
     - Within 200 ps
   * - Lane products and squares
     - -26.7
     - -2,340.8
     - 159
     - 184
     - 493
   * - Accumulator
     - -26.1
     - -1,082.4
     - 79
     - 96
     - 283
   * - Solver multiplier
     - -26.7
     - -417.6
     - 39
     - 56
     - 1,407
   * - Frame counters and the rest
     - -9.4
     - -49.4
     - 7
     - 7
     - 400
   * - Ports
     - +11.0
     - 0
     - 0
     - 0
     - 13
   * - Through the sums macros
     - +228.7
     - 0
     - 0
     - 0
     - 0

The worst paths of the three failing classes::

   u_lane[1].b[7]/QN -> u_lane[1].square_b[19]/D                              -26.7 ps
   u_solver.u_multiplier.operand_b[8]/QN -> u_solver.u_multiplier.partial_1[26]/D  -26.7 ps
   u_accumulator.tree_start/QN -> u_accumulator.delta_im[27]/D                -26.1 ps

Each is about 20 stages of LVT and RVT cells between 28 and 56 ps, behind a flop of about 97 ps and one or two placement buffers. No stage stands out, so the paths need many small gains rather than one structural fix. The accumulator loop through the cross sums macro is far from critical::

   u_cross_sums.u_macro/clk           300.4 ps
   u_cross_sums.u_macro/rd_out[17]    540.2 ps   (239.8 ps, 218 ps typical with the 10% derate)
   u_cross_sums.u_macro/wd_in[26]     903.4 ps
   library setup time                 -50.0 ps
   slack (MET)                        228.7 ps

The power sums loop keeps +251.3 ps. These paths rest on the SRAMs' typical view. The classes and the loop figures are in the specification's section on revision C, which plans round 1 as threshold-voltage swaps alone.

r08: hold ECO on the routed revision A database
================================================

Run r07 missed hold at FF by 3.3 ps on two endpoints with the extracted parasitics. The flow's final report reads its SPEF once and times only setup, so the flow never saw the miss. The ECO stage (``flow/eco.tcl``, ``make eco``) loads the final database with both corners annotated from the final SPEF, and its fast corner then read exactly what sign-off had read::

   eco: before the repair
   worst slack max 24.4
   worst slack min -3.3
   u_registers.solves[9]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)  217.17  213.84   -3.33 (VIOLATED)
   u_profile_c1.u_macro/wd_in[121] (fakeram_256x128)  254.67  254.11   -0.55 (VIOLATED)

Attempts
--------

The first version of the stage inserted hold buffers (``repair_timing -hold`` with a 5 ps margin, 9 buffers on 18 nets), removed the wires of the touched nets and ran detailed routing again. The router worked over the whole die, left 37 markers after its first pass and 36 after its second, and took 16 minutes a pass at 22.5 GB. It was stopped, since it was not converging.

The stage now swaps cells on the failing hold paths to their RVT twins, which have the same footprint and pins, so not a single wire changes. It takes the worst hold path, swaps the LVT cell nearest its endpoint, undoes a swap that would make setup negative, and repeats until every hold path at FF has 5 ps. Eleven cells were swapped in 4 minutes::

   eco: u_registers.solves[9]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (..., -0.6 ps worst hold after)
   eco: place7801 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R (..., -0.2 ps worst hold after)
   eco: place8426 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R (..., 1.6 ps worst hold after)
   ...
   eco: place8247 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R (..., 5.4 ps worst hold after)
   eco: after the repair
   worst slack max 24.4
   worst slack min 5.4

The stock final report, extraction and GDS then ran on the result as the flow variant ``eco``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func, SS
     - +24.4
     - +25.9
   * - func, TT
     - +174.0
     - +13.7
   * - func, FF
     - +244.5
     - +5.4
   * - shift, SS / TT / FF
     - +4,167 / +4,413 / +4,484
     - +25.9 / +13.7 / +5.4

The whole sign-off run of the ECO database gave ``SIGNOFF PASS iqme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` in 25 minutes on 12 cores. Every other figure is as in run r07: 72.9 mW on ``test=workload``, a static drop of 0.80% on VDD and 0.85% on VSS, no router marker, and 40,566 DRC markers in rules that stock blocks also break, on 88 of 437 windows. The equivalence with the RTL is proved except for one compare point (``u_accumulator.mantissa_power[23]``), which rests on 20,000 random cycles. The DRC deck ran on 88 of the die's 437 windows, as the command draws them. The SRAMs have typical timing views only, so the slack of paths through them is an estimate, and so are the SRAM powers, which are the specification's.

``make signoff`` ran it and then the project's checks on the same database, which all passed (``signoff: 6 passed, 0 failed``)::

   XCHECK PASS
   SCAN PASS
   PASS clock_tree: 4891 sinks, insertion delay 315.7 ps (at most 350), skew 43.8 ps (at most 80)
   PASS vt_share: SLVT 0.1% of 52155 cells, at most 28%
   check_floorplan: all checks passed

Revision A is signed off with this database.

A first look at revision B
--------------------------

With the clock at 0.943 ns (setup uncertainty 3%, 28.3 ps) and both corners read from the final SPEF, the flow's timer finds the r08 database 11.5 ps short at SS, with 20 endpoints below zero and -88.2 ps in all. Every one is a lane product or square register (``u_lane[0].product_bd[18]`` is the worst), so the revision B rounds start from the lane multipliers. This is the flow's timer, not sign-off.

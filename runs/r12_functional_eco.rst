r12: functional ECO 1 on both revisions' routed databases
=========================================================

The bench run ``test=limits,seed=5,full_frame`` (a frame of 1,024 full-scale chirps) failed on the frozen RTL::

   strobe 11: 1024 chirps, solve expected, step 256, zero chains 00
   ERROR at 1205630.790 ns, clk cycle 1230236: tap 0 (chain 0, tap 0) is (-278, -1525), model (-1326, -1379)
   BENCH FAIL: 20 errors

Where all four rounded values of a pair are -2048, a*d + b*c = +2^23, one past the lane's signed 24 bits, and eight such pairs give +2^26, one past the subband sum's signed 27 bits. Both wrapped negative. A first patch that widened only the lane output to 25 bits still failed the run, which showed the second wrap. Neither value occurs on the negative side (the pair stays at or above -2^23 + 4,096 and the subband at or above -2^26 + 32,768), so ``eco/cross_width.patch`` reads the most negative code as the positive limit in the accumulator and adds no register. On the patched RTL, design, bench, coverage (802 of 805 lines, 386 of 388 branches) and mutants (30 of 30, 18 of 20) pass, and so do the X check, the prefetch check and the counter limits.

The netlist change is a small module (``eco/cross_width_fix.sv``) mapped by Yosys to 192 cells. It corrects bits 26 to 24 of both imaginary subband sums by the number of lanes at +2^23, and clears bits 39 to 27 of the delta register's load when the subband sum is +2^26, tested on the registered addends without carry propagation. ``eco/cross_width.tcl`` places it in free sites beside the pins that it serves (largest move in legalization 1.9 um) with every other cell locked.

Routing took four tries:

.. list-table::
   :header-rows: 1

   * - Try
     - What the router saw
     - Result
   * - 1
     - the whole database with guides for every net
     - it routed every net again: 25 minutes a pass on 6 threads, 387 markers after the first pass and 514 during the second, 22 GB. Stopped
   * - 2
     - held nets as routing obstructions and marked special
     - 27 to 33 markers where new pins sit under held M2 wires, then a crash where the router writes pin access points back
   * - 3
     - held wires moved to special nets of their own, their cell pins detached, and held nets that block new pins released and routed in a second router call in the same session
     - the second call routed the first call's nets again and ended with 119 markers
   * - 4
     - as 3, but each release starts a fresh run (``eco/route_nets.py``), and the 19 to 24 nets that lie within one gcell get guides
     - 14 markers in the first run, 18 held nets released, then 0 markers in 7 minutes, on both databases

The first sign-off run of revision B's round 2 (working tree, before the last two fixes below) gave::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   FAIL  electrical   1 of 13 items passed
           fail slew/func/SS: 60 pins over; worst eco_cross_width_129/A1 0.7487 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst eco_cross_width_61/Y 60.7 fF (at most 46.08)
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 156.756 58.743 um, on M2 at 152.754 146.997 um

It was stopped there, with crossings, power, IR drop, constraints and clocks also passed. Its structure check had found one floating patch input on the build before, where Yosys had tied an adder's unused step bit to 0; the step is now two bits wide.

Both failures are fixed in the scripts, and the ECO of both revisions was running again when this was written:

- The patch is mapped with the smallest cells, so its nets of high fanout broke the slew and load limits. ``eco/cross_width.tcl`` now runs ``repair_design`` on the placed patch with every older cell and net held (do-not-touch).
- The two missing segments belong to held nets whose wires the extraction in the last step had reordered before the database was written. ``eco/cross_width_finish.tcl`` now writes the filled database before extraction, and ``eco/apply_swaps.tcl`` applies the threshold-voltage swaps to it.

.. list-table:: Flow timer at SS, last complete build before the two fixes
   :header-rows: 1

   * - Figure
     - Revision A (0.980 ns)
     - Revision B (0.943 ns)
   * - Worst setup before the change, after it, after swaps (ps)
     - +24.4, -23.1, +5.4
     - +5.0, -60.1, +5.2
   * - Threshold-voltage swaps
     - 12
     - 37
   * - Worst hold at FF (ps)
     - +5.4
     - +5.4

Not done: a whole sign-off of either patched revision, the project's checks on the patched databases, the hand-off views and model check on them, and the clean-checkout release run.

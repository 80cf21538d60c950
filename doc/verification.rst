Verification
============

The top-level testbench (``tb/iqme_tb.sv``) was written from the specification, not from the RTL. It drives the block only at its ports, reads registers over the ring like software, and checks every tap stream bit for bit against the reference model (``model/iqme_model.py``). The model is written in Python from the specification's arithmetic and frame rules. ``model/gen_cases.py`` writes each run's stimulus script, profiles, matrices and expected results into ``tests/cases/``, and ``model/check_model.py`` holds the model to hand-worked cases (rounding at its limits, the seed table, two Newton steps, the normalization, a pair, a projection and a blend).

The sign-off command runs the bench under Verilator once for each run in ``design.json``. The whole set takes about 15 s, most of it the full-length frame. The RTL under test is the frozen RTL with functional ECOs 1 and 2 applied (``make fix2-rtl``), which is what every revision's database implements.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - Back-to-back bursts over several frames, matrix loaded over the ring, taps bit-exact. Prints ``FIGURE lanes`` and ``FIGURE chirp_cycles`` read over the ring, and gives the activity for power.
   * - ``test=frames`` (seeds 1 and 2)
     - Frames of one and two chirps with the strobe at the first beat, the last beat and at random phase, a frame end before any matrix load, strobes during a solve and during a tap stream, two strobes in one burst, strobes with no chirp, a frame whose only chirp is dropped (design review R1).
   * - ``test=rates``
     - Back-to-back frames of 8 to 24 chirps with strobes at chosen beats: solves, overruns and ``irq`` against the model, and ``FIGURE busy_cycles`` (R2). An overrun and an accepted strobe in one chirp.
   * - ``test=limits`` (seeds 1 and 5)
     - Full-scale input at both rounding limits, zero input, DC in bin 0 alone (S1), duplicate, skipped, misaligned and wrong-chain beats, a 1,023-beat burst, a reset released in mid-burst followed by four bursts (R3), ``tap_ready`` held low. Strobes one cycle before the last tap transfer (an overrun), at its edge and one cycle after (both accepted), with solves, ``STATUS``, ``SOLVES``, ``irq`` and the next tap stream against the model (D2).
   * - ``test=limits,seed=5,full_frame``
     - The seed 5 run, then a frame of 1,024 back-to-back chirps in which every sample is a large-magnitude rounding or saturation value, one subband of each chain at -32768 throughout, so that its power sum reaches exactly 2^37. Taps bit-exact, ``FRAME_CHIRPS`` read mid-frame and as 1,024 after the solve (D1). It runs about 1.23 million cycles, and its watchdog is 1.5 ms.
   * - ``test=matrix``
     - A matrix write during a solve is refused (R4), a reload started about 2,000 cycles before a frame end, a reload with ``clk`` slower than ``ring_clk``, ``STATUS`` writes at the shortest spacing with ``clk`` nearly stopped (``COMMAND_BUSY``).
   * - ``test=resets`` (seeds 1 and 3)
     - ``rst_n`` alone in mid-burst, during a solve and during a tap stream (S2), with a beat at the first edge after the reset; ``ring_rst_n`` alone during a packet for a node downstream, released mid-packet (R6); ``MATRIX_LOAD`` and the old matrix after a ``clk`` reset alone and after a ring reset alone (S3). A ``MATRIX_DATA`` write with the ``clk`` domain entering reset at each of the ten ``clk`` edges after the write's ring edge, for 4 and 30 cycles, each followed by a one-chirp solve whose taps are checked bit for bit (H1).
   * - ``test=ring`` (seeds 1 and 4)
     - Status and counter reads at several clock phases against the values expected then (R5), unmapped addresses and writes of read-only registers, runs of 5, 7 and 8 bytes, packets for other nodes.
   * - ``test=zero_chain``
     - A chain with zero input for several frames after convergence keeps its taps and sets its ``ZERO_CHAINS`` bit (R9). ``ZERO_CHAINS`` read back to back through a whole solve, each read the old or the new value (H2), and its reset after a frame with one silent chain.

Mutants and coverage
--------------------

With ``LANES`` = 3 the bench catches all 30 mutants drawn over all modules and 18 of the 20 drawn in control logic. Lines are covered to 99.6% (798 of 801) and branches to 99.5% (385 of 387). These figures are for the RTL with functional ECOs 1 and 2. The draw placed no mutant in the logic that functional ECO 2 changed, so hand-made mutants of it were run: loading ``ZERO_CHAINS`` in every cycle fails ``test=zero_chain``, the new register without its reset fails it as well, and the matrix write path with its reset restored is the RTL before the change, which fails ``test=resets``. The three lines not reached are a snapshot arrival in the same solver cycle as a pop, which cannot happen (see below), and the unreachable default of a case statement in frame control.

The SRAM models in ``tb/models/`` fail a run when a macro is clocked with its chip enable low, because every SRAM clock passes an ICG enabled by that chip enable. The check starts at a macro's first access after its chip enable has been low for 16 ns, as it is through every reset, so a random power-up state cannot trip it at gate level. It is active in every testbench run on the RTL and on both netlists, which keep ``scan_en`` low, and it is off in the scan shift simulation, which opens every gate. With the test enable of the c0 profile macro's clock gate tied high, every run fails with ``ERROR at 1171.590 ns: iqme_tb.dut.u_profile_c0.u_macro clocked with ce_in low``. This check catches the mutant that survived before it ("test enable of one SRAM clock gate stuck at 1").

A snapshot never arrives in the cycle in which the solver pops one. The solver requests snapshots only while buffered and requested ones number fewer than eight, and each arrives two cycles after its grant. The buffer is committed full 9 cycles after a solve starts, before any correlation can take the sums port, and the first pop comes 20 cycles after the start. With three lanes the port is never taken by updates for more than 4 cycles in a row, so each freed slot is refilled within about 7 cycles, while pops are at least 38 cycles apart. The sign-off command keeps the testbench at the ports, so the assertion that shows this stands in a test of its own (see below).

No legal input makes the two surviving mutants visible at the ports.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Reason no test catches it
   * - ``if (start)`` inverted in the sequencer's bank and first-chirp registers
     - The registers then copy their inputs in every cycle but the start. The bank input changes only at a chirp's last beat or a reset, and a correlation always ends before the next chirp completes, so the copies are equal whenever they are used. The first-chirp flag changes only at the start edge and is used several cycles later.
   * - Prefetch load enable stuck at 1 in the solver
     - The buffer slot just past the valid entries then takes the read bus every cycle, but it lies outside the valid range until a snapshot arrives, and the arriving snapshot overwrites it as in the design.

Gate-level simulation
---------------------

The sign-off command also runs every bench run on the synthesized and on the final netlist, each from several random initial states. On the first routed database this found that ``ZERO_CHAINS`` did not reset: the RTL bench starts from zeros, so it read the specified 0x00 by chance. The register now resets, and the RTL bench built with random initial state (Verilator ``+verilator+rand+reset+2``, three seeds) passes every run with the fix and fails ``test=ring`` without it.

Functional ECO 1
----------------

The full-length frame failed on the frozen RTL. Where all four rounded values of a pair are -2048, a*d + b*c is +2^23, which the lane's 24-bit imaginary part holds as -2^23, and a subband of eight such pairs sums to +2^26, which the 27-bit subband sum holds as -2^26. Every tap of the frame was wrong (first error at clk cycle 1,230,236, tap 0 of chain 0 reads (-278, -1525) against the model's (-1326, -1379)). The short frames of ``test=limits`` hid it, because their matrix saturates the projection. The fix is ``eco/cross_width.patch``, applied to a copy of the RTL, and the netlist change on both routed databases (``eco/cross_width.tcl``). The bench, coverage and mutants run on the patched RTL, and the sign-off command proves each patched netlist against it. In run r14 (a clean checkout of commit 0da6f22) sign-off passed equivalence, timing, the frozen table, the bench and every electrical limit on both patched revisions, and failed routing and DRC at 39 places in the patch's area, where routed wire ends stand too close to held ones (D6 in the design review). The route stage now clears those places, and both patched revisions passed the whole sign-off in run r15, and again from a clean checkout in run r16 (release 1.0.1).

Functional ECO 2
----------------

The two new tests failed on the RTL with functional ECO 1. With the ``clk`` domain entering reset one or two edges after the clk side took the write, the element was lost (``tap 5 (chain 0, tap 5) is (3827, -1122), model (3892, -1029)``), and ``ZERO_CHAINS`` read 0x02, 0x04 and 0x08 during a solve that kept no chain. The fix is ``eco/functional_eco_2.patch`` on the copy with functional ECO 1, and the netlist change on all three routed databases (``eco/functional_eco_2.tcl``). Four checks inside the test fail when the reset does not enter at the intended edge or the write is not carried out before the reset ends, and each was seen to fail once on a copy of the bench with that timing broken. The test counts edges for this RTL, in which the clk side takes a write at the third edge after its ring edge, so a synchronizer one stage deeper would leave the sweep only six edges after the take.

Counter limits
--------------

``tests/counters/run.sh`` (``make counters``, also in CI) runs a small testbench of its own on the patched RTL. Frames of 3, 65,535 and 65,537 chirps of zero data read ``FRAME_CHIRPS`` = 3, 65,535 and 65,535 through the ring, which takes 134 million cycles. ``SOLVES`` is not run to its wrap through the ports, which would take about 26 minutes at 440,000 cycles a second: the test runs two solves from reset, then preloads the counter to 65,530 from the testbench and runs seven real solves, reading 65,530 to 65,535, 0 and 1. A copy of the RTL in which ``FRAME_CHIRPS`` wraps and ``SOLVES`` saturates fails both (``FRAME_CHIRPS reads 1 (00000001), expected 65535``, ``SOLVES reads 65535 (0000ffff), expected 0``).

Prefetch check
--------------

``tests/prefetch/run.sh`` (``make prefetch``) builds the testbench with a checker bound into the solver and runs every bench run. It fails if a snapshot arrives in the same cycle as a prefetch pop, the case behind the solver lines that coverage does not reach, and also if a finished solve did not pop exactly 256 snapshots. On the frozen RTL it counts 15,104 pops in the 12 runs, with every arrival at least 3 cycles after a pop and 10 cycles before the next. A copy of the solver with a 32-entry prefetch makes every run fail (``PREFETCH FAIL: test=workload seed=1: pop and snapshot arrival in one cycle at 22385.650 ns``) while the testbench itself still passes. This is simulation of the bench's traffic at three lanes, not a proof, and the margin at the start of a solve is 10 cycles.

Four-state check
----------------

``tests/xcheck/run.sh`` runs a short Icarus simulation with four-state values (one chirp, a solve with its tap stream, ``irq``, ring traffic, then each reset alone) and fails if a control output (``tap_valid``, ``irq``, ``ring_out_valid`` and the outputs that follow them) is unknown after reset. A copy of the RTL in which the solver does not reset ``tap_valid`` makes it fail.

Layout checks
-------------

Four short scripts cover the targets that the sign-off command does not measure. ``make signoff`` runs each of them on the final database, and ``make ci`` runs the floorplan check on the placed one. Each was run once on an input that breaks its rule, and failed as it should.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
     - Input that made it fail
   * - ``scripts/check_floorplan.tcl``
     - utilization, aspect ratio, macro columns, orientation and keep-outs, pin sides, supply pins, routing layers of pins and wires, scan chains, SLVT share
     - the routed database of run r03 (cross sums macro directly on the power sums macro, 31.3% SLVT) and its placed database with ``MAX_ROUTING_LAYER`` set to M8
   * - ``tests/scan/run.sh``
     - a shift of a random pattern through every chain of the final netlist in simulation, bit for bit at ``scan_out``
     - the floorplan database of run r03, whose scan flops are swapped in but not yet stitched (5,092 flops on no chain)
   * - ``scripts/check_clock_tree.tcl``
     - insertion delay and skew of ``clk`` over every sink at SS
     - the stock clock tree of run r05 (448.8 ps insertion delay)
   * - ``scripts/check_vt_share.tcl``
     - the share of SLVT cells among the standard cells
     - the routed database of run r03 (31.3%)

Proved, simulated and not checked
---------------------------------

The sign-off command proves some properties and samples others. The table gives the standing of each on the signed-off databases of revision A (run r10) and revision B (run r11), on the delivered databases with functional ECO 1 (run r16), on revision C's (run r20), and on the three databases with functional ECO 2 (run r23), which all read the same except where a row names another run.

.. list-table::
   :header-rows: 1

   * - Property
     - Standing
   * - Final netlist against the synthesized netlist (``equiv``)
     - proved for every register, output, clock and reset, with ``scan_en`` at 0
   * - Final netlist against the RTL (``rtl``)
     - proved for 16,784 of 16,785 compare points. One point (``u_accumulator.mantissa_power[23]``) is not proved and rests on random simulation of 20,000 cycles
   * - Function in shift mode
     - not compared by either proof. The scan shift script simulates every chain of the final netlist
   * - Bench on the synthesized and final netlists (``gatesim``)
     - simulated, every bench run from random initial states and from all ones, without cell delays
   * - DRC of the GDS (``drc``)
     - the kit's deck ran on 88 of the die's 437 windows in each sign-off, as the command draws them. Further draws with ``--seed`` (``make drc-review``, run r18) passed and raised this to 233 windows on revision A and 211 on B, so 204 and 226 windows were not checked by the deck. Revision C has revision B's wires, and its sign-off ran the deck on 88 windows (run r20). Markers in the rules that stock blocks also break are not judged. The 11 markers that the router's checker leaves after functional ECO 1's route stage on each revision are pieces of one net judged without the wire that they merge with (run r21)
   * - LVS (``lvs``)
     - the kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and no device was extracted. The SRAMs are taken as their LEF pins
   * - Timing of paths through the SRAMs, and SRAM power
     - estimates, since the SRAMs have typical views only (a wider derate of 10% stands in for the corners). This includes the worst hold path of every revision, into the profile macros' write data, which is checked against the macros' typical 50 ps hold time
   * - Crossings (``crossings``)
     - structure only. Gray coding, pulse widths and data stability are left to the bench

Not checked at all
------------------

Two electrical properties are checked by nothing in the flow or in sign-off:

- Current density (electromigration) on supply and signal wires. The kit's technology LEF gives no current-density rules, and the sign-off command leaves the currents that its power and IR drop checks write to the project. The grid is sized for IR drop alone (see Power grid in the specification).
- Dynamic voltage drop. Only static IR drop is analysed, with the average power of the workload run, so the drop of a clock edge or of the SRAMs' read current is not known.

Not tested
----------

- ``SOLVES`` wrap through the ports. It is reached from a preloaded value (see Counter limits).
- Full-length frames of other data than the limit values, and frames between 24 and 1,024 chirps.
- The sums' bits 38 and 39, and the sweep's right shift for a power sum of 2^39 or more. Only frames of 2,048 or more full-scale chirps set them, and the longest bench frame has 1,024, so a 38-bit sum would also pass it.
- Scan shift, which has its own simulation on the stitched netlist.
- How soon after a ``clk`` reset a write that was crossing is carried out. The interface specification gives no bound, and the bench only requires it before the next strobe, at least 1,170 ``clk`` cycles after the reset.
- A write refused just before a ``clk`` reset (H4) and a write dropped by a ring reset while a ``clk`` reset holds it off (H5).
- ``STATUS.ZERO_CHAIN`` during a solve. The bench accepts either value until ``DONE``, although the specification sets it with ``DONE``.

Verification
============

The top-level testbench (``tb/iqme_tb.sv``) was written from the specification, not from the RTL. It drives the block only at its ports, reads registers over the ring like software, and checks every tap stream bit for bit against the reference model (``model/iqme_model.py``). The model is written in Python from the specification's arithmetic and frame rules. ``model/gen_cases.py`` writes each run's stimulus script, profiles, matrices and expected results into ``tests/cases/``, and ``model/check_model.py`` holds the model to hand-worked cases (rounding at its limits, the seed table, two Newton steps, the normalization, a pair, a projection and a blend).

The sign-off command runs the bench under Verilator once for each run in ``design.json``. The whole set takes about 7 s.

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
     - Full-scale input at both rounding limits, zero input, DC in bin 0 alone (S1), duplicate, skipped, misaligned and wrong-chain beats, a 1,023-beat burst, a reset released in mid-burst followed by four bursts (R3), ``tap_ready`` held low.
   * - ``test=matrix``
     - A matrix write during a solve is refused (R4), a reload started about 2,000 cycles before a frame end, a reload with ``clk`` slower than ``ring_clk``, ``STATUS`` writes at the shortest spacing with ``clk`` nearly stopped (``COMMAND_BUSY``).
   * - ``test=resets`` (seeds 1 and 3)
     - ``rst_n`` alone in mid-burst, during a solve and during a tap stream (S2), with a beat at the first edge after the reset; ``ring_rst_n`` alone during a packet for a node downstream, released mid-packet (R6); ``MATRIX_LOAD`` and the old matrix after a ``clk`` reset alone and after a ring reset alone (S3).
   * - ``test=ring`` (seeds 1 and 4)
     - Status and counter reads at several clock phases against the values expected then (R5), unmapped addresses and writes of read-only registers, runs of 5, 7 and 8 bytes, packets for other nodes.
   * - ``test=zero_chain``
     - A chain with zero input for several frames after convergence keeps its taps and sets its ``ZERO_CHAINS`` bit (R9).

Mutants and coverage
--------------------

With ``LANES`` = 3 the bench catches 29 of the 30 mutants drawn over all modules and 18 of the 20 drawn in control logic. Lines are covered to 99.6% (799 of 802) and branches to 99.5% (386 of 388). The three lines not reached are a snapshot pop and arrival in the same cycle in the solver, which the solver's timing may rule out, and the unreachable default of a case statement in frame control.

No legal input makes the three surviving mutants visible at the ports.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Reason no test catches it
   * - Test enable of one SRAM clock gate stuck at 1
     - The macro is then clocked with its chip enable low, which writes nothing and only makes the read word unknown. The spine read registers load every cycle but their contents are used only in the cycle after a read issued with the chip enable high, so only clock power changes.
   * - ``if (start)`` inverted in the sequencer's bank and first-chirp registers
     - The registers then copy their inputs in every cycle but the start. The bank input changes only at a chirp's last beat or a reset, and a correlation always ends before the next chirp completes, so the copies are equal whenever they are used. The first-chirp flag changes only at the start edge and is used several cycles later.
   * - Prefetch load enable stuck at 1 in the solver
     - The buffer slot just past the valid entries then takes the read bus every cycle, but it lies outside the valid range until a snapshot arrives, and the arriving snapshot overwrites it as in the design.

Gate-level simulation
---------------------

The sign-off command also runs every bench run on the synthesized and on the final netlist, each from several random initial states. On the first routed database this found that ``ZERO_CHAINS`` did not reset: the RTL bench starts from zeros, so it read the specified 0x00 by chance. The register now resets, and the RTL bench built with random initial state (Verilator ``+verilator+rand+reset+2``, three seeds) passes every run with the fix and fails ``test=ring`` without it.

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

Not tested
----------

- ``FRAME_CHIRPS`` saturation and ``SOLVES`` wrap need far longer runs than the bench allows.
- Frames longer than 24 chirps at back-to-back bursts, and the full 1,024-chirp frame.
- A strobe in the same cycle as the last tap transfer. The specification says it is accepted, but the bench keeps strobes away from that cycle.
- Scan shift, which has its own simulation on the stitched netlist.

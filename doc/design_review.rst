Design review
=============

The plan was reviewed before design work by reading it against the requirements. Concrete cases were worked through it in ordinary operation, at limits, errors and mode changes, and against the budgets. A second reading added the cases S1 to S3. The plan of revision C (the specification's section of that name) had a review of its own, given only the requirements, revision C's definition and the specification, which added the cases G1 to G12. The table keeps each fault that held, its fix in the specification, and the test or run that covers it. A bench run is named by its plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Frames of one or two chirps. A strobe after frame N closed but before its solve started, or two strobes in one burst, let the next sweep overwrite N's snapshots during the solve, or solved an empty frame on stale sums, with no overrun flag.
     - high
     - The block is busy from an accepted strobe through sweep, solve and tap stream, and a strobe in that window is an overrun. A frame with no complete chirp is ignored and flagged.
     - ``test=frames``
   * - R2
     - Back-to-back bursts with four lanes keep the sums port busy 544 of every 1,024 cycles. A solver that reads a snapshot every 38 multiplier cycles then takes about 19,500 cycles, so short frames always overrun.
     - high
     - The solver prefetches snapshots in idle cycles, and the specification states the shortest frame that is solved at back-to-back bursts.
     - ``test=rates`` (frames of 8 to 24 chirps back to back, strobes at chosen beats); the shortest frame always solved is 13 chirps
   * - R3
     - ``rst_n`` released at beat 600 of a burst. A beat counter would then swap banks at beat 599 of every later burst and pair data of two chirps without any flag. A 1,023-beat burst does the same.
     - high
     - Fixed burst order. The capture writer checks each beat's index, drops and flags a chirp out of order, waits for chain 0, bin 0, and swaps banks only on chain 7, bin 508.
     - ``test=limits``
   * - R4
     - A matrix reload over the ring takes about 15,700 ``clk`` cycles, longer than a solve, and shares the matrix macro's single port with the solver, so one solve could mix two matrices. At power-up the first frame end would solve with an undefined matrix.
     - medium
     - ``MATRIX_LOAD``, set by a ring reset and sampled at frame end, stops the solve of a frame. A matrix write while busy is refused with ``MATRIX_REFUSED``.
     - ``test=matrix``, and an assertion in the solver that no cycle carries a ring write and a solver read of the matrix
   * - R5
     - The node forwards each byte one ``ring_clk`` cycle later, so read data must be ready within 10 ns, while a handshake to ``clk`` and back takes at least 13 ns.
     - medium
     - Every ``clk``-side value that the ring can read has a ring-domain copy kept current by a handshake.
     - ``test=ring``; sign-off check ``crossings``
   * - R6
     - ``ring_rst_n`` pulsed during the data bytes of a packet for a node downstream. Those nodes see a short packet and stay two bytes off.
     - medium
     - Packets are framed by ``ring_in_valid``: exactly six bytes, then a gap. Runs of other lengths are dropped, and after its reset a node decodes nothing until ``ring_in_valid`` has been low.
     - ``test=resets``
   * - R7
     - With the clock entering at the south-west corner of a 219 x 183 um core, RVT clock cells and the platform's clock wire estimate give 355 to 450 ps of insertion delay, and gated branches add skew.
     - medium
     - LVT clock cells, clock wires estimated and routed on M5 and M6, gated branches at equal depth below the trunk taps, SRAM clock advance only inside the skew that the flops leave.
     - Skew and insertion script on the first clock-tree database (run r03): skew 70 ps and insertion delay 449 ps at SS with placement parasitics, 59 ps and 391 ps with the routed parasitics, so the insertion delay was missed. With the LVT trunk, the two halves and the sized, lifted SRAM gates of run r05, the routed database of run r07 reads a skew of 43.8 ps and an insertion delay of 315.7 ps at SS with extracted parasitics (SRAM clock pins 277.9 to 309.8 ps)
   * - R8
     - Sign-off adds the specified macro power to each macro's Liberty power, so the macros count about 76 mW instead of 40.5 mW and the profile columns draw up to about 5 W/mm2. A grid drawn for 1.7 W/mm2 reads about 4.5% of drop.
     - medium
     - The macro powers stay as specified. Every SRAM clock passes an ICG on its chip enable, and the strap pitch is derived over the profile columns.
     - ``signoff run --only power,ir`` on the first routed database (run r03, workload ``test=workload``): 74.4 mW in all, of which 50.0 mW in the macros. The instance table gives each SRAM its Liberty power of 0.74 to 0.77 mW (profile macros), 1.48 mW (cross sums), 1.47 mW (power sums), 0.35 mW (matrix) and 0.15 mW (taps), below the specified 4, 2.5, 1.5 and 0.5 mW, which sign-off adds on top (40.5 mW). Static drop 0.85% (5.9 mV) on the worse rail, against 3%. The signed-off database of run r08 reads 72.9 mW and 0.80% on VDD, 0.85% on VSS, both worst at the power sums macro
   * - R9
     - A chain with all-zero input for 20 frames at a step of 1/8 sees its taps decay to 7%, so the correction is gone when the chain returns.
     - low
     - A chain whose power snapshots are all zero keeps its taps and sets its ``ZERO_CHAINS`` bit.
     - ``test=zero_chain``
   * - S1
     - Pair 0 correlates the DC bin with itself. A constant DC value of 1000 + j0 gives w = 0.5 in subband 0 on a chain without mismatch, and a model written from the plan agrees.
     - medium
     - Pair 0 keeps its slot but its cross product and power are forced to zero.
     - ``test=limits`` (DC-only input)
   * - S2
     - ``rst_n`` asserted asynchronously into synchronous-reset logic reaches each register at a different time. The tap address can reset while tap data and valid load, giving one false transfer to address 0.
     - high
     - Both reset synchronizers synchronize assertion as well as release, and only their outputs drive the synchronous resets, as an ordinary single-cycle path.
     - ``test=resets`` (reset asserted during a tap stream); sign-off check ``crossings`` (reset scheme)
   * - S3
     - After a reset of one domain alone the two sides can disagree on ``MATRIX_LOAD`` and ``STEP``: a ``clk`` copy reset to load = 1 leaves every later frame unsolved while the ring reads load = 0.
     - medium
     - Only a ring reset sets ``MATRIX_LOAD``. The configuration crosses continuously, so it reaches ``clk`` again after either reset, and ``clk`` treats load as set until it arrives.
     - ``test=resets``

These held under the review's cases: 40-bit sums over 1,024 full-scale chirps, 24-bit snapshot mantissas, the mirror-word mapping with bin 0 and the unused bin 256, strict read and write alternation on the sums port for three and four lanes, the sweep's wait against the bank-swap slack, the 620 ps read, add and write-back budget, the outline and the macro stacks, pin counts per edge, and a cell count near 47,000 for four lanes.

Closure of revision A
---------------------

A reading of revision A's constraints, flow scripts, run records and verification page, after its first sign-off, found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - C1
     - ``scan_en`` was timed in neither mode, since ``func`` held it at 0 and ``shift`` at 1. The tester lowers it one 10 ns period before the capture edge, and a scan flop at the far end of a slow tree could still see 1 at that edge and shift instead of capturing, with no report showing it.
     - high
     - ``shift`` no longer holds ``scan_en``, so its rise and fall are timed from the port (40% of the 10 ns period) through its buffer tree to every scan flop and every clock gate's test enable. Shift and capture paths are both timed in that mode. The reset crossing entry now covers ``shift`` too.
     - ``make scan-en`` on the signed-off database (run r09): 5,104 endpoints, worst setup +4,625 ps at SS and worst hold +15.9 ps at FF (``u_solver.prefetch[186]``/SE). ``func`` has no ``scan_en`` path. Whole sign-off of both revisions (runs r10 and r11)
   * - C2
     - The surviving mutant "test enable of one SRAM clock gate stuck at 1" had a reason but no test.
     - low
     - The SRAM models fail a run when a macro is clocked with its chip enable low, outside shift.
     - Every bench run at RTL and gate level. The mutant is now caught (30 of 30). A netlist with that gate's test enable tied high fails every run
   * - C3
     - Coverage left a snapshot arrival in a solver pop cycle unreached, with the reason that the timing "may" rule it out.
     - low
     - It cannot happen, and the specification now says why (the prefetch is full 11 cycles before the first pop and refilled within 7 of each pop).
     - ``make prefetch``: a checker bound into the solver over all 12 bench runs, 15,104 pops and no arrival in a pop cycle. A solver copy with a 32-entry prefetch fails it
   * - C4
     - One equivalence compare point rests on random simulation, and the DRC deck ran on 88 of 437 windows. Both were written only in run records.
     - low
     - The README and the verification page now state what was proved, what was simulated and what was not checked.
     - ``doc/verification.rst`` (Proved, simulated and not checked). ``make drc-review`` on the delivered databases (run r18): 15 further draws on revision A and 10 on B passed, covering 233 and 211 of the 437 windows with sign-off's own draw
   * - C5
     - CI took 31 minutes against its aim of 20.
     - low
     - The function group, the X check and the prefetch check run beside synthesis and placement.
     - ``.ci/run`` on a clean checkout with an empty HOME: 24 minutes on an idle machine, 6 steps passed. Synthesis and placement take about 22 of them, so the aim of 20 minutes is still missed by about 4. Shortening them means changing the flow's settings, which would change revision A's signed-off database. Later clean-checkout runs on the machine of runs r14 to r16 took 648 s (commit 0da6f22) and 651 s (commit c2abac8, run r16), each with a build beside it, so the aim is met there with the same steps and settings

Release 1.0.1
-------------

A reading of release 1.0 (README, verification page, integration notes, hand-off scripts, runs r09 to r11) found the gaps below. The RTL stayed frozen, so each gap is closed by a test, a check or a view, and the fault that the first one found is fixed by a functional ECO on both routed databases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - D1
     - No bench run went past 24 chirps, while the 40-bit sums are sized for 1,024 full-scale chirps. A frame of 1,024 chirps at the rounding limits showed that the imaginary cross part wraps where all four rounded values of a pair are -2048: a*d + b*c = +2^23 read as -2^23 in the lane's 24 bits, and a subband of eight such pairs, +2^26, read as -2^26 in the 27-bit subband sum. Every tap of the frame was wrong. The first review had checked the 40-bit sums but not the narrower sums in front of them.
     - high
     - Functional ECO 1 (``eco/cross_width.patch``). Neither value occurs on the negative side, so the accumulator reads the most negative code as the positive limit, which adds no register. The specification states the ranges. The netlist change is applied by ``eco/cross_width.tcl`` to both revisions' routed databases.
     - ``test=limits,seed=5,full_frame``: fails on the frozen RTL (first error at clk cycle 1,230,236) and passes on the patched RTL. Sign-off proved both patched netlists equivalent to the patched RTL and passed timing, the frozen table, the bench, slew and load on both (run r14). Routing and DRC failed there and passed after the fix of D6 (run r15: ``SIGNOFF PASS`` on both)
   * - D2
     - The specification gives the outcome of a strobe in the cycle of the last tap transfer, but the bench kept strobes away from that cycle.
     - low
     - No design change. The bench now holds tap 63, releases it at a chosen edge and strobes one cycle before (an overrun), at the edge and one cycle after (both accepted).
     - ``test=limits`` (seeds 1 and 5): solves, ``STATUS``, ``SOLVES``, ``irq`` every cycle and the next tap stream against the model
   * - D3
     - ``FRAME_CHIRPS`` saturation at 65,535 and ``SOLVES`` wrap at 65,536 were never reached.
     - low
     - No design change. A test of its own, outside the bench set, reaches both.
     - ``make counters``: frames of 3, 65,535 and 65,537 chirps read 3, 65,535 and 65,535 through the ports (134 million cycles). ``SOLVES`` is preloaded to 65,530 and counts through 65,535, 0 and 1 over seven real solves. A copy of the RTL with the two counters' limits swapped fails both
   * - D4
     - The hand-off Liberty models carried no on-chip-variation derate, so the SoC would time the tap outputs and ``irq`` up to 25 ps optimistically at SS and input hold up to 13 ps optimistically at FF.
     - medium
     - The models are written from delays that carry sign-off's derates (late on max arcs, early on min arcs, 10% on the SRAMs), with an early companion model for min clock-to-output.
     - ``make check-models`` on release 1.0's databases: every port's worst setup and hold slack through the model against the flat database, both revisions, both corners, both modes, 10 ps tolerance, largest difference 8.2 ps. A model written without derates fails it by 58.8 ps. On the patched databases it passed on both revisions with a largest difference of 8.18 ps (run r14) and 8.19 ps (run r15)
   * - D5
     - A second round of revision B would have overwritten the first round's sign-off record, and the round table wrote 0 cells added, removed and moved without measuring them.
     - low
     - Each round signs off as ``iqme_b-ROUND``. The round table compares each database with the one before it, instance by instance and net by net, and fails when one can't be read.
     - ``scripts/eco_rounds.sh`` on round 1: 44 resized, 0 added, removed or moved, 0 nets rerouted. A probe database with one buffer added and one cell moved read 1 and 1. On the patched databases of run r15: round 2 of revision B 38 resized, 194 added, 0 removed or moved, 174 nets routed again, and sign-off's ``[frozen]`` figure for both rounds 276 touched cells
   * - D6
     - Functional ECO 1 routes its nets with every other wire held as the shape of a special net. The router then checks corner-to-corner spacing and end-of-line keep-out against those shapes incompletely: it reported 0 markers, while sign-off's routing check and DRC deck found 39 places on M2 and M3 where a routed wire end stands too close to a held one (run r14).
     - high
     - ``eco/check_routes.py`` runs the router's own checker on the finished database with every wire back in its net, and each marker between a routed and a held net becomes an obstruction for a fresh router run (``eco/route_nets.py``). Releasing the held nets instead did not converge.
     - The checker found all 39 of sign-off's places on the 0da6f22 database. With obstructions the stage converged in nine router runs on both revisions, and sign-off's routing check and DRC deck passed on both (run r15, commit aec0508)
   * - G1
     - Revision C's swaps make flops and data cells faster at FF as well (LVT to SLVT about 5 ps per flop at FF, 14 ps at SS), and a swapped scan flop has a larger hold requirement at its scan input. The plan named only hold at FF on one path, and not hold at SS or the shift paths.
     - high
     - The plan now states that the round undoes any swap that takes the worst hold slack of the flow's two corners (SS and FF), with ``scan_en`` left free so that the shift paths count, below +5 ps. No clock buffer or clock gate is swapped.
     - Run r20: hold +5.4 ps in the flow's timer after 889 swaps, none of them on a flop, and sign-off's hold in both modes at SS, TT and FF on revision C's database (+5.4 ps at FF, +26.0 ps at SS)
   * - G2
     - The sums macros' 10% derate is unsupported, since the kit's cells are 1.3 to 1.4 times slower at SS than at TT, and the plan derated the macro's clock-to-output but not its setup time.
     - medium
     - No design change. The 10% derate is sign-off's for every revision. The plan now gives the loop with a factor of 1.4 on both as well: 85 ps more, +143 ps left, and the grade limited by the loop only below about 0.77 ns. Every figure through an SRAM is marked as an estimate.
     - Run r19 (``scripts/path_classes.tcl``): +228.7 ps through the cross sums and +251.3 ps through the power sums
   * - G3
     - The worst hold path at FF ends at a profile macro's write data, checked against the macro's typical 50 ps hold time. With a 10% margin on that time the +5.4 ps would be +0.4 ps.
     - medium
     - No design change. The path and its figure are the same in revisions A, B and C, since no round touches it. The plan and the verification page mark hold at the SRAMs as an estimate on the typical view.
     - Sign-off of revisions A, B (run r16) and C (run r20): +5.4 ps at FF on the same path
   * - G4
     - The instance budget seemed to leave out functional ECO 1, and the plan did not say what counts as touched (a cell swapped in two rounds, cells moved by legalization).
     - medium
     - The plan now counts every instance that differs from revision A's final database in master, placement or existence, as sign-off's ``[frozen]`` check does, and states that revision B's 276 include functional ECO 1. ``scripts/eco_rounds.sh`` gives both the sum of the rounds' counts and that direct comparison.
     - Run r20: round 1 of revision C 886 resized, nothing added, removed or moved, no net routed again. 1,162 summed over the rounds and 1,156 against revision A (six cells swapped in both revisions' rounds), sign-off's ``eco_touched_cells`` 1,156 of 2,607
   * - G5
     - The plan's 0.9% static IR drop did not follow from its own grid estimate (about 1.1% of the supply), and named no measured figure.
     - medium
     - The plan now scales revision B's measured 0.86% (run r16) and leaves the figure to sign-off's IR check at revision C's power.
     - Run r20: sign-off's ``ir`` check on revision C's database, 0.82% on VDD and 0.87% on VSS
   * - G6
     - The plan's picture of a failing path (18 to 22 stages of 30 to 35 ps) gives 540 to 770 ps of logic, which does not fit a path that fails by 26.7 ps, so the count of swaps per path rested on wrong numbers.
     - medium
     - The plan now gives the measured worst lane path: 98 ps in the flop, 114 ps in two placement buffers and 556 ps in 18 logic stages, 768 ps from clock pin to data pin.
     - Run r19
   * - G7
     - The trial's counts did not add up (886 cells against 889 swaps by class), and one run name covered both the starting timing and the trial.
     - low
     - The plan gives 889 swaps on 886 cells (three cells took both steps). The starting timing is run r19, the round as built by ``make`` run r20.
     - Runs r19 and r20
   * - G8
     - Revision B kept revision A's 29.4 ps setup uncertainty as the stricter figure. Had revision C done the same, paths closed at +5 ps with 27.3 ps would sit at +2.9 ps.
     - low
     - No design change. Revision C's sign-off limits fix 27.3 ps (3% of 0.909 ns), which its SDC uses, and the plan says that 29.4 ps stays with revisions A and B.
     - Sign-off's ``clocks`` and ``sdc`` checks against revision C's limits (run r20)
   * - G9
     - The plan gave the scan ports 0.364 ns, while shift mode runs at 10 ns.
     - low
     - The budget table now gives 0.364 ns for the scan ports in functional mode and 4.0 ns in shift mode.
     - Sign-off's ``constrained`` check in both modes (run r20)
   * - G10
     - The plan gave the power growth as 3.6%, while 0.943 / 0.909 is 3.7%.
     - low
     - Corrected. Power is measured on the workload at 0.909 ns.
     - Run r20: sign-off's ``power`` check, 75.3 mW at 0.909 ns against revision B's 74.1 mW at 0.943 ns
   * - G11
     - A swapped flop changes the load on its clock pin, so the clock tree's figures could not simply be carried over from revision B.
     - low
     - The plan now says that skew and insertion delay are measured again on each round's database.
     - Run r20: ``scripts/check_clock_tree.tcl``, 315.9 ps insertion delay and 44.0 ps skew, as in revision B
   * - G12
     - With frames of up to 4,096 chirps a full-scale power sum reaches 2^39, where the sweep's shift n = z - 1 is -1, which the specification did not define.
     - low
     - The RTL already shifts right by one for z = 0 (it shifts a 41-bit copy by z). The specification now says so, and the verification page lists that case with bits 38 and 39 as not tested.
     - Not tested: no bench frame is longer than 1,024 chirps

Functional ECO 2
----------------

A simulation of the delivered RTL at its ports against the interface specification found H1 and H2, which functional ECO 2 fixes on all three revisions. A review of that change, given the requirements, the specification and the change, worked every timing of a ``clk`` reset against a matrix write in each stage of its path, power-up with random state, scan shift and the netlist script's equations, and found H3 to H6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - H1
     - A ``MATRIX_DATA`` write that the ``clk`` side takes one or two edges before the domain enters reset is lost with no flag: the reset clears ``matrix_write`` and the matrix port's chip and write enables after the command crossing has acknowledged the write. ``MATRIX_ADDR`` has advanced, so software sees nothing, and every later solve uses the old element.
     - high
     - Functional ECO 2 (``eco/functional_eco_2.patch``). The three registers have no reset. The crossing's received flag, which the reset clears, flushes them within three edges, so a 4-cycle reset empties the path. A write that reaches the port in the reset is carried out, and solver reads are held off in it.
     - ``test=resets`` (seeds 1 and 3): the domain enters reset at each of the ten ``clk`` edges after the write's ring edge, for 4 and 30 cycles, each followed by a solve checked bit for bit. It fails on the RTL with functional ECO 1 at one and two edges after the take and passes with functional ECO 2. Sign-off on all three revisions: run r23
   * - H2
     - ``ZERO_CHAINS`` read during a solve returns the solver's working bits (0x01, 0x02, 0x04 ... in turn), which are neither the old nor the new value.
     - medium
     - Functional ECO 2. The working bits stay in the solver, and new flops (``u_solver.kept_chains``) take them with ``solve_done``, at the edge that sets ``STATUS.DONE``. The specification says so.
     - ``test=zero_chain``: ``ZERO_CHAINS`` read back to back through a whole solve (160 reads), old or new value only. It fails on the RTL with functional ECO 1 and passes with functional ECO 2. A frame with one silent chain followed by a ``clk`` reset checks the new register's reset
   * - H3
     - The new flops are sinks on existing clock tree leaves, and three flops without reset take the synthesized netlist's names, so sign-off's ``[frozen]`` clock tree check would fail on all three revisions while the reason claimed a release.
     - medium
     - Each ``[frozen]`` table lists those flops under ``except``. The tree's cells and places are unchanged, and skew and insertion delay are measured again on each database.
     - Trial on revision A's hold ECO database: ``frozen`` passed with 14 sink changes allowed. Run r23 on the three revisions
   * - H4
     - A write refused because the block is busy, taken just before a ``clk`` reset, leaves no trace: the reset clears ``STATUS.MATRIX_REFUSED`` before the ring's copy shows it.
     - low
     - No design change. The reset clears every ``STATUS`` flag as specified. The interface specification now tells software to reload the matrix after every ``clk`` reset that it sees.
     - Not tested at the ports
   * - H5
     - A write still crossing when a ring reset drops its request is lost with no flag if a ``clk`` reset also holds off its take, so "written whatever edge the reset enters at" was false then.
     - low
     - No design change. The ring reset sets ``MATRIX_LOAD`` again, so no solve uses the incomplete matrix. The interface specification states the exception.
     - Not tested at the ports
   * - H6
     - ``make xcheck``, ``make prefetch`` and ``make counters`` ran on the RTL with functional ECO 2 but depended on the copy with ECO 1 only, so on a clean checkout they failed, and after a change to the patch they tested the old copy.
     - low
     - All three depend on the copy with both patches (``make fix2-rtl``).
     - CI runs all three from a clean checkout

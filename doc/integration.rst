Integration notes
=================

The block is delivered as a hard macro with its own clock tree, in three revisions built from the same RTL. Revision A runs ``clk`` at 1.02 GHz (0.980 ns), revision B at 1.06 GHz (0.943 ns) and revision C at 1.10 GHz (0.909 ns). All three carry functional ECO 1, which fixes the imaginary cross sums at their positive limit (``eco/cross_width.patch``): 194 cells in free sites and their nets, the same in every revision (192 cells of the patch's logic and 2 buffers on one of its nets that was over the slew limit). All three also carry functional ECO 2 (``eco/functional_eco_2.patch``, below). Revision B differs from A in the threshold voltage of the cells that its timing rounds swapped, and revision C differs from B in the same way, so all three have the same outline, pins, macros, clock tree and wires outside the functional ECOs. Four copies serve the SoC's 32 receive chains, each with its own range FFT stream, tap stream, frame strobe and interrupt, and all four on one register ring.

Functional ECO 2
----------------

Functional ECO 2 changes two behaviours at the ring, the same in every revision. A ``MATRIX_DATA`` write that the ``clk`` side has taken is written into the matrix even if the ``clk`` domain enters reset one or two cycles later, where it was lost before. ``ZERO_CHAINS`` changes once per solve, at the edge that sets ``STATUS.DONE``, where it showed the solver's working bits during a solve before. Software that reloads the matrix after every ``clk`` reset and reads ``ZERO_CHAINS`` after ``DONE`` sees no difference.

In the layout it is 37 new cells and their nets in each revision: 29 cells of logic, 8 scan flops (``u_solver.kept_chains``) on existing leaves of the clock tree, and no buffer, with 2 cells of old logic removed. Three flops that lose their reset take their names from the synthesized netlist (``$_DFF_P_`` in place of ``$_SDFF_PN0_``). Each new flop follows its working bit (``u_solver.zero_chains``) in that bit's scan chain, so eight chains are one flop longer. The test program must take the chains from the delivered netlist of the revision it tests.

Revision C against revision B
-----------------------------

Revision C is revision B's round 2 database with 886 cells swapped to a faster threshold voltage (round 1 of revision C, ``eco/revc_round_1.tcl``): 565 from LVT to SLVT, 318 from RVT to LVT and 3 from RVT to SLVT. Its round 2 is functional ECO 2, the same change as revision B's round 3. Every swapped cell keeps its footprint and pins, so the outline, pins, abstract, macros, clock tree and wires are those of revision B. For the SoC the differences are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B
     - Revision C
   * - ``clk`` period and setup uncertainty
     - 0.943 ns, 29.4 ps
     - 0.909 ns, 27.3 ps
   * - Port budgets outside the block
     - 40%, 45% and 50% of 0.943 ns
     - 40%, 45% and 50% of 0.909 ns (see Port budgets)
   * - Worst setup and hold inside, sign-off
     - +5.2 ps, +5.4 ps (run r23)
     - +5.0 ps, +5.4 ps (run r23)
   * - SLVT cells
     - 128 (0.2%)
     - 696 (1.3%)
   * - Power on ``test=workload``
     - 74.1 mW at 0.943 ns
     - 75.4 mW at 0.909 ns
   * - Static drop, VDD and VSS
     - 0.81% and 0.86%
     - 0.82% and 0.87%

The ring, ``ring_clk`` and the shift mode, with their budgets, are the same in every revision.

Views
-----

``make handoff`` writes the views of each revision into ``build/handoff/A/``, ``build/handoff/B/`` and ``build/handoff/C/``. Each comes from ``scripts/handoff.sh`` on the final database of its revision (A after its hold ECO stage and functional ECOs 1 and 2, B after its round 3, which is functional ECO 2, and C after its round 2, which is functional ECO 2 as well).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``iqme.gds``
     - layout (``6_final.gds`` of the flow), with the SRAMs as the kit's abstract cells
   * - ``iqme.v``
     - netlist with scan
   * - ``iqme.lef``
     - abstract with pins and obstructions (``write_abstract_lef -bloat_occupied_layers``)
   * - ``iqme_slow.lib``, ``iqme_fast.lib``
     - timing models at SS and FF, for max paths
   * - ``iqme_slow_early.lib``, ``iqme_fast_early.lib``
     - the same models for min paths
   * - ``iqme_slow.spef``, ``iqme_fast.spef``
     - parasitics of the final layout
   * - ``iqme_func.sdc``, ``iqme_shift.sdc``
     - constraints of the two modes, each standing alone
   * - ``iqme_pins.csv``
     - every pin with its edge, layer and position
   * - ``eco/``
     - the functional ECOs' patches and scripts, the round scripts that led to the revision (B's for B, B's and C's for C), and ``eco_rounds.csv``, the cells that each ECO touched, measured against the database before it and against revision A's
   * - ``model_check.csv``
     - each timing model against the flat database, port by port

ASAP7 has one set of extraction rules, so the two SPEF files are the same extraction, made by the flow's final stage with the platform's ``rcx_patterns.rules``.

The mode SDC files need no other file. We read each mode's constraints on the routed database with both corners loaded and write them back with ``write_sdc``, so every port delay names its reference register clock pin literally. That pin is the one nearest the mean clock arrival at both corners, and a port path can differ from sign-off by a fraction of a picosecond (at most 0.31 ps on revision A). Each file was read once into a fresh OpenROAD session with only the hand-off netlist, the LEFs and the Liberty, with no warning, and written back identical.

Timing models
-------------

Each corner has two Liberty models of the cell ``iqme``. ``iqme_slow.lib`` and ``iqme_fast.lib`` serve max paths, and ``iqme_slow_early.lib`` and ``iqme_fast_early.lib`` serve min paths. The two files of a corner differ only in their clock-to-output arcs, so a parent reads them as a pair (``read_liberty -max`` and ``read_liberty -min`` in OpenSTA, or a max library with its min version). The arcs already carry the sign-off derates, so the parent must set a derate of 1.0 on the ``iqme`` cell (for example ``set_timing_derate -cell_delay -early 1.0 [get_lib_cells */iqme]`` and the same with ``-late``), or its own OCV derate would scale them a second time. The output tables give the flat arrival when the parent puts the 10 fF of sign-off on the port, and the models include the clock insertion delay.

Sign-off times every cell and wire with an early derate of 0.95 and a late one of 1.05, and the SRAM cells with 0.90 and 1.10. The models carry them as follows.

.. list-table::
   :header-rows: 1

   * - Arc
     - Data path
     - Clock path
     - File
   * - setup, input to ``clk`` or ``ring_clk``
     - late
     - early
     - both
   * - hold, input to ``clk`` or ``ring_clk``
     - early
     - late
     - both
   * - clock to output
     - late
     - late
     - ``iqme_CORNER.lib``
   * - clock to output
     - early
     - early
     - ``iqme_CORNER_early.lib``
   * - ``max_clock_tree_path``, ``min_clock_tree_path``
     -
     - late, early
     - both

The block has no combinational path from an input to an output. At SS on revision A, for example, with the sign-off driver on ``clk`` and 10 fF on the port, ``irq`` comes 523.6 ps after ``clk`` on a max path through the models and 442.3 ps on a min path (523.6 and 441.2 ps on the flat database), and the clock tree path runs from 226.9 to 307.8 ps.

``write_timing_model`` leaves ``set_timing_derate`` out of its search, so the derates have to be in the delays. We checked this on the SS corner of revision A, where the model written with the sign-off derates in the session was identical to the one written after ``unset_timing_derate``. Each corner is therefore built in two OpenROAD sessions with only that corner's Liberty loaded (with both loaded, the fast model took the slow clock-to-output).

1. ``scripts/flat_delays.tcl`` reads the final database, its SPEF and the flow SDC, and writes the delay of every cell and wire arc with ``write_sdf``. The driving cells of the flow SDC are set only for the second of two SDF files, so the slews behind the ports are those of sign-off, while the wires from the input ports come from the first. ``write_sdf`` puts a driving cell's delay into the wire from its port, and the parent adds its own driver.
2. ``scripts/write_views.tcl`` reads the same database with the flow SDC without its driving cells, scales the SDF with ``scripts/derate_sdf.awk`` and annotates it with ``read_sdf -unescaped_dividers``. The min value of each arc is scaled by the early derate and the max value by the late one, and every cell and wire arc must be annotated. ``write_timing_model`` then writes the max model. A second SDF with the early min delays in both places gives the early clock-to-output arcs, because ``write_timing_model`` takes clock-to-output from max paths alone. The timing checks of the cells are left out of the SDF, so the session computes them from its own slews.
3. ``write_timing_model`` makes an output table give the annotated arrival at the model pin's own capacitance, and a parent adds that capacitance to its load. The annotated arrival already has the 10 fF on the port, so the table is moved up by 10 fF.

The model must be written before anything else in its session times the design. After a timing report in the same session, the clock-to-output arcs came out up to 48 ps longer, because the parasitics stayed reduced with the output loads that ``write_timing_model`` takes off.

``make check-models`` compares each model with the flat database (``scripts/check_models.sh``, run by ``make handoff`` too). For each revision, mode and corner, it times the final database with its SPEF, the corner's Liberty and the hand-off SDC of the mode, and a wrapper netlist that instantiates ``iqme`` with every port brought straight out, with the two models of the corner and the same SDC. In the wrapper, a port delay that counts from a reference pin counts from the clock port instead, with the pin's arrival on the flat database added (late for max delays, early for min delays), and the commands on inner pins are left out. Every port's worst setup and hold slack must then agree within 10 ps, because the largest error of the model format itself is the 8.2 ps of the ``ring_clk`` pin driven as one lumped load, while leaving out the derates moves 437 of the 460 port slacks at FF by more than that. A port with a path on one side only, or a missing file, fails the check. ``rst_n`` and ``ring_rst_n`` are bounded only by ``set_max_delay`` to their synchronizers, which the model cannot carry, so they are listed and left out.

The table gives the check on release 1.0's databases (revision A's hold ECO database and revision B's round 1). On the databases with functional ECO 1 of run r14 (commit 0da6f22, before the routing fix of D6 in the review), it passed on both revisions, both modes and both corners with 230 ports each, and its largest differences were 8.18 ps at SS (``ring_out_data[2]`` setup) and 4.93 ps at FF (``ring_out_data[0]`` setup). On the signed-off databases of run r15 they were 8.19 ps and 4.93 ps (``ring_out_data[1]``), again on both revisions, and the same in the clean-checkout run r16 of release 1.0.1. On revision C's database it passed in both modes and both corners with the same largest differences, 8.19 ps at SS (``ring_out_data[2]`` setup) and 4.93 ps at FF (``ring_out_data[1]`` setup), because no swap lies on a ring path (``make handoff`` on the database of run r20). On the databases with functional ECO 2 it passed on all three revisions, in both modes and both corners, with the same largest differences, 8.19 ps at SS and 4.93 ps at FF (run r23).

.. list-table::
   :header-rows: 1

   * - Revision
     - Mode
     - Corner
     - Largest difference
     - Largest on a ``clk`` port
     - Result
   * - A
     - func, shift
     - SS
     - 8.20 ps (``ring_out_data[2]`` setup)
     - 1.36 ps (``frame_strobe`` hold)
     - pass
   * - A
     - func, shift
     - FF
     - 4.93 ps (``ring_out_data[2]`` setup)
     - 1.48 ps (``frame_strobe`` hold)
     - pass
   * - B
     - func, shift
     - SS
     - 8.20 ps (``ring_out_data[2]`` setup)
     - 1.36 ps (``frame_strobe`` hold)
     - pass
   * - B
     - func, shift
     - FF
     - 4.93 ps (``ring_out_data[2]`` setup)
     - 1.48 ps (``frame_strobe`` hold)
     - pass
   * - A, written without derates
     - func
     - SS
     - 58.81 ps (``ring_in_valid`` setup)
     - 31.79 ps (``tap_ready`` setup)
     - fail
   * - A, written without derates
     - func
     - FF
     - 31.98 ps (``ring_in_valid`` setup)
     - 18.34 ps (``tap_ready`` setup)
     - fail

The last two rows are the same flow with every derate set to 1.0. Without the derates the model was optimistic on every port, for example by 24.6 ps on the setup slack of ``irq`` at SS and by 12.5 ps on the hold slack of ``fft_data[5]`` at FF. The ``ring_clk`` ports differ most in both cases, because the pin has 18 fF and a 27 ps wire behind it. On the flat database its driver sees that wire's resistance, and in a parent it sees one lumped load.

The models leave out the following, and the parent's timing through them is only as good as these allow.

* The SRAMs have typical views only, so every arc through an SRAM is an estimate, with a derate of 10% standing in for the corners.
* The derates are flat, with no dependence on path depth or distance.
* Both corners use the one extraction that ASAP7 has, with no separate RC corners.
* A table is exact at 10 fF and takes its slope from the output buffer alone, without the resistance of the wire to the pin. That wire is long on some outputs (``irq`` spends 84 ps in it at SS with 10 fF), so a much larger load is timed optimistically.
* Each input pin is a lumped capacitance, and a clock pin's arcs do not follow the slew that the parent brings (see Clocks and resets for how far the tree moves).
* The early clock-to-output arc takes the early delays along the longest path to the output, not the shortest. On the ``clk`` outputs of this block the check finds the two within 1.5 ps.
* The models hold the scan arcs in both modes, because the flow SDC leaves ``scan_en`` free.
* The asynchronous resets ``rst_n`` and ``ring_rst_n`` get setup and hold arcs to their clocks in place of their ``set_max_delay`` bound.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
   * - west, 87.9 to 101.4 um from the south edge
     - ``fft_valid``, ``fft_chain``, ``fft_bin``, ``fft_data``, from south to north
     - M4
   * - north, 188.2 to 198.5 um from the west edge
     - ``tap_valid``, ``tap_ready``, ``tap_addr``, ``tap_data``, above the taps macro
     - M5
   * - south, west corner
     - ``clk`` at 1.45 um, ``rst_n`` at 3.95 um
     - M5
   * - south, 158.9 to 179.3 um
     - ``ring_rst_n``, ``ring_clk``, ``ring_in_*``, ``ring_out_*``, ``irq``, ``frame_strobe``
     - M5
   * - east, 132.4 to 142.3 um from the south edge
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M4, M6
   * - top
     - ``VDD`` and ``VSS`` straps of the M8 and M9 mesh
     - M8, M9

``iqme_pins.csv`` gives the exact position of each pin, and it is the same for every revision (``make handoff`` compares them).

Clocks and resets
-----------------

``clk`` comes from the PLL at the south-west corner, and the block's clock tree starts at that pin. The range FFT shares the clock root, so the SoC must balance its flops against the block's registers. The insertion delay from the ``clk`` pin is 316.4 ps at SS with extracted parasitics, with a skew of 44.5 ps over every sink, the same in every delivered revision (run r23), because the ECO rounds leave the tree's cells alone. Functional ECO 2 adds eight sinks to existing leaves and routes those leaves again. Before it the figures were 315.9 ps and 44.0 ps (runs r16 and r20), and before functional ECO 1 315.7 ps and 43.8 ps (runs r10 and r11). The timing models include this insertion delay. ``ring_clk`` is asynchronous to ``clk`` and runs at 100 MHz.

These figures hold for the sign-off driver on ``clk``, a ``BUFx4_ASAP7_75t_R`` with a sharp input edge, which gives a slew of 24.5 ps at SS and 13.0 ps at FF at the input of the first clock buffer. A slower edge at the pin delays the whole tree, and the timing models do not follow it. The slack of paths inside the block does not change, because they share the root and trunk. Run r17 (``make clock-drive``) measured this on revisions A and B, and the same command on revision C's database of run r20 gave the same arrivals, +5.05 ps setup and +5.38 ps hold for every driver. The table gives those runs. On the databases with functional ECO 2 (run r23) the latest sink at SS comes 0.3 to 0.5 ps later (316.4 ps with the sign-off driver, 307.6 ps with ``BUFx12f_ASAP7_75t_R``), and the worst slack inside is the same for every driver: +5.06, +5.19 and +5.05 ps setup and +5.38 ps hold.

.. list-table::
   :header-rows: 1

   * - Driver on ``clk``, edge into it
     - Slew at SS
     - Latest sink at SS
     - Worst setup inside, A / B / C
     - Worst hold inside at FF
   * - ``BUFx12f_ASAP7_75t_R``, 0 ps
     - 12.0 ps
     - 307.1 ps
     - +5.06 / +5.15 / +5.05 ps
     - +5.38 ps
   * - ``BUFx4_ASAP7_75t_R``, 0 ps (sign-off)
     - 24.5 ps
     - 315.9 ps
     - +5.06 / +5.15 / +5.05 ps
     - +5.38 ps
   * - ``BUFx2_ASAP7_75t_R``, 100 ps
     - 35.6 ps
     - 325.3 ps
     - +5.06 / +5.15 / +5.05 ps
     - +5.38 ps
   * - ``HB1xp67_ASAP7_75t_R``, 100 ps
     - 88.5 ps
     - 359.2 ps
     - +5.06 / +5.15 / +5.05 ps
     - +5.38 ps

The SoC must therefore bring ``clk`` to the pin with at most the sign-off slew, or add the later arrival to the models' clock arcs when it times the ports. At 88.5 ps the tree is 43 ps later and misses the specification's 350 ps.

``rst_n`` and ``ring_rst_n`` may be driven asynchronously. Each is synchronized inside, in assertion as well as in release, and must stay low for at least four cycles of its clock with that clock running.

Port budgets
------------

Each port delay is what the SoC's side of a path takes, counted from the mean clock arrival at the block's registers. The block works within the rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside the block
     - Revision A
     - Revision B
     - Revision C
   * - ``fft_*`` inputs
     - input, 40% of ``clk``
     - 392 ps
     - 377.2 ps
     - 363.6 ps
   * - ``frame_strobe``
     - input, 45% of ``clk``
     - 441 ps
     - 424.4 ps
     - 409.1 ps
   * - ``tap_*`` outputs, ``tap_ready``
     - output and input, 50% of ``clk``
     - 490 ps
     - 471.5 ps
     - 454.5 ps
   * - ``irq``
     - output, 45% of ``clk``
     - 441 ps
     - 424.4 ps
     - 409.1 ps
   * - ``ring_*``
     - input and output, 4.5 ns on ``ring_clk``
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns
   * - ``scan_*``
     - input and output, 40% of the 10 ns tester period in ``shift``
     - 4 ns
     - 4 ns
     - 4 ns

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF in sign-off.

Ring
----

The node forwards every byte one ``ring_clk`` cycle later, so a ring of N nodes adds N cycles to a packet's trip. The hop count in the header addresses a node by its position downstream of the master (0 is the first node). A packet must be followed by at least one idle cycle. Software loads the matrix with ``CONTROL.MATRIX_LOAD`` set, writes ``MATRIX_ADDR`` once and then the 256 elements to ``MATRIX_DATA``, and clears ``MATRIX_LOAD`` at the end.

Scan
----

The block has 16 scan chains, 15 on ``clk`` (``scan_in[0]`` to ``scan_in[14]``) and one on ``ring_clk`` (``scan_in[15]``), each ending at the ``scan_out`` bit of its number. ``scan_en`` opens every clock gate and selects the scan inputs. ASAP7's scan flop has only an inverted output, so each chain inverts the data at every flop, and the test program must account for the polarity of each chain. Both clocks run at the tester's 10 ns in ``shift``, where ``scan_en`` is timed as well, so it may change one period before a capture edge.

Power
-----

The supply pins are the M8 and M9 straps of the mesh, which the SoC's grid joins from above. The static drop inside the block shares the specification's 3% with the drop above it, so the SoC's budget for its own grid is the rest.

.. list-table::
   :header-rows: 1

   * - Figure (``test=workload``, sign-off)
     - Revision A
     - Revision B
     - Revision C
   * - Power
     - 73.0 mW (run r23)
     - 74.1 mW (run r23)
     - 75.4 mW (run r23)
   * - Static drop, VDD and VSS
     - 0.80% and 0.85% (run r23)
     - 0.81% and 0.86% (run r23)
     - 0.82% and 0.87% (run r23)

Estimates
---------

The SRAMs have typical views only. Every figure that includes them is an estimate: the slack of paths through an SRAM (a 10% derate stands in for the corners), the SRAM power (the specification's figures), and the total power and static drop built on it.

Rebuilding
----------

``make`` rebuilds every released database from the committed files into ``build/``: revision A from synthesis through routing and its hold ECO stage (``flow/eco.tcl``), then revision B's round 1 (``eco/revb_round_1.tcl``) on A's final database. It then applies functional ECO 1 to both: the patch to a copy of the RTL (``make fix-rtl``), whose synthesis (``make fix-synth``) is the netlist that sign-off proves the patched databases against, and the netlist change to A's database (``make fix_a``) and to B's round 1 database as B's round 2. Revision C's round 1 (``eco/revc_round_1.tcl``) then runs on B's round 2 database. Functional ECO 2 follows on all three: both patches to a copy of the RTL (``make fix2-rtl``), its synthesis (``make fix2-synth``), against which sign-off proves every delivered database, and the netlist change as ``fix2_a`` on revision A, round 3 of revision B and round 2 of revision C. A stage reruns only when the content of its inputs changes. ``make eco`` stops at revision A's hold ECO stage, ``make fix2_a`` builds revision A as delivered, ``make revb`` revision B with its three rounds and ``make revc`` revision C. ``make signoff`` signs off all three, and ``make handoff`` writes the views above.

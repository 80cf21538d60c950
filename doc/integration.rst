Integration notes
=================

The block is delivered as a hard macro with its own clock tree. Four copies serve the SoC's 32 receive chains, each with its own range FFT stream, tap stream, frame strobe and interrupt, and all four on one register ring.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final database, after the timing ECO stage. Each timing view is written in a session with its corner alone.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``6_final.gds``
     - layout, with the SRAMs as the kit's abstract cells
   * - ``iqme.lef``
     - abstract with pins and obstructions
   * - ``iqme_slow.lib``, ``iqme_fast.lib``
     - timing models at SS and FF, each written in a session with that corner alone
   * - ``6_final.v``
     - netlist with scan
   * - ``6_final.spef``
     - parasitics of the final layout
   * - ``iqme_func.sdc``, ``iqme_shift.sdc``, ``iqme_interface.sdc``
     - constraints of the two modes; the mode files read the interface file

Clocks and resets
-----------------

``clk`` comes from the PLL at the south-west corner, and the block's clock tree starts at that pin. The range FFT shares the clock root, so its flops and the block's input registers see the same source. The timing models include the tree's insertion delay. ``ring_clk`` is asynchronous to ``clk`` and runs at 100 MHz.

``rst_n`` and ``ring_rst_n`` may be driven asynchronously. Each is synchronized inside, in assertion as well as in release, and must stay low for at least four cycles of its clock with that clock running.

Ring
----

The node forwards every byte one ``ring_clk`` cycle later, so a ring of N nodes adds N cycles to a packet's trip. The hop count in the header addresses a node by its position downstream of the master (0 is the first node). A packet must be followed by at least one idle cycle. Software loads the matrix with ``CONTROL.MATRIX_LOAD`` set, writes ``MATRIX_ADDR`` once and then the 256 elements to ``MATRIX_DATA``, and clears ``MATRIX_LOAD`` at the end.

Scan
----

The block has 16 scan chains, 15 on ``clk`` (``scan_in[0]`` to ``scan_in[14]``) and one on ``ring_clk`` (``scan_in[15]``), each ending at the ``scan_out`` bit of its number. ``scan_en`` opens every clock gate and selects the scan inputs. ASAP7's scan flop has only an inverted output, so each chain inverts the data at every flop, and the test program must account for the polarity of each chain.

Power
-----

The supply pins are the M8 and M9 straps of the mesh, which the SoC's grid joins from above. The static drop inside the block shares the specification's 3% with the drop above it, so the SoC's budget for its own grid is the rest.

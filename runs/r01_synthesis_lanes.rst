r01: first synthesis and the lane count
=======================================

Both lane counts were synthesized with the project's flow settings (ORFS, slow corner, LVT first, then RVT and SLVT, no adder map, ``-noabc`` in synthesis and the flow's delay script for ABC) on the RTL of commit a868e81. The four-lane netlist is the flow's own ``make synth``, and the three-lane one the same run with ``VERILOG_TOP_PARAMS="LANES 3"``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Of which buffers
     - Flip-flops
     - Area (um2, macros included)
     - SLVT share
   * - 4
     - 51,814
     - 3,194
     - 5,170
     - 20,097
     - 14.4%
   * - 3
     - 48,387
     - 3,243
     - 5,092
     - 19,628
     - 20.1%

The floorplan stage removes the synthesis buffers and placement repair adds some back, so the placed count lies between the count without buffers (48,620 and 45,144) and the synthesized one. Three lanes come nearer the planned 47,000 placed cells in either case, so ``LANES`` is 3 from commit ffbb5d5 on. The macros take 13,781 um2, which leaves about 5,850 um2 of standard cells with three lanes.

The bench passes at three lanes with ``FIGURE chirp_cycles 692``, a fill of 9.3 cycles against the specification's bound of 32.

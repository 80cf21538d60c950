r03: first full pass of revision A
==================================

The first pass takes the RTL of commit 6d9783d (three lanes, prefix adders kept) with the flow of commit 352360a from synthesis to GDS at 0.980 ns, on 6 threads. It was started directly with the ORFS Makefile (``DONT_USE_CELLS`` with ICG and DFFHQx4 barred), not with the project's ``make``, which since bars SLVT in synthesis as well. Its purpose is to show every class of violation early.

Placement
---------

Placement met setup with ideal clocks and placement parasitics::

   detailed place report_worst_slack
   worst slack max 87.72

Utilization is 50.6% (20,485 um2 over a core of 40,451 um2) with 48,966 standard cells. The project's floorplan check passes its floorplan, macro, pin, supply, layer and scan items and fails one::

   PASS scan_chains: 16 chains, scan_in[i] to scan_out[i], clk chains of 325 326 flops, ring_clk chain of 213
   FAIL slvt_share: 33.0% of 48966 cells (at most 28%)

Synthesis had SLVT available, so ABC used it widely. The flow now bars SLVT in synthesis, which gave 0% at placement with the same timing.

Clock tree
----------

The stock tree with LVT BUFx4 to BUFx12 and clock wires estimated on M5 has 695 clock buffers. The project's clock check on the clock-tree database (placement parasitics) gives::

   Latency:    min 378.3 ps at u_capture.write_ce[5]$_SDFF_PN0_/CLK
               max 448.8 ps at u_profile_a1.u_macro/clk
   SRAMs:      415.4 to 448.8 ps
   Skew:       70.4 ps
   FAIL clock_tree: insertion delay 448.8 ps above 350 over 4891 sinks

Skew is inside the 80 ps of the specification, but the insertion delay is 99 ps over its 350 ps. The latest sinks are the profile SRAMs in the far west and north-west columns. Hold repair after the tree inserted 1,619 buffers, most on scan inputs and SRAM write data.

Global route
------------

Global routing has no overflow (11.5% of the resources used, 399 mm of wire). Repair at global route left setup at +20 ps and hold at +10 ps in the flow's own estimate.

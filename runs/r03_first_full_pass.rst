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

Detailed route
--------------

Detailed routing took 1 h 46 min on 6 threads with a peak of 21.9 GB. The markers fell from 10,352 after the first iteration (mostly M2 end-of-line keep-out and shorts) to 1,024, 315 and then 1, which stayed through the remaining iterations::

   violation type: Metal Spacing
     srcs: net:cross_rdata\[0\] inst:u_power_sums.u_macro
     bbox = (205.7600, 44.1600) - (205.7840, 44.2080) on Layer M4

The cross sums macro sits directly on top of the power sums macro, so the M4 wire to its lowest read-data pin (``rd_out[0]``, 48 nm above its bottom edge) runs against the power sums macro's edge. The next pass leaves a gap of one row (1.08 um) or more between the two stacked macros of the east column.

Final database
--------------

Fill and parasitic extraction finished (``6_final.odb``, ``6_final.spef``). The project's checks on it, with the extracted parasitics for the clock tree::

   Latency:    max 391.4 ps at u_profile_a1.u_macro/clk
   SRAMs:      359.5 to 391.4 ps
   Skew:       58.9 ps
   FAIL clock_tree: insertion delay 391.4 ps above 350 over 4891 sinks
   FAIL vt_share: SLVT 31.3% of 51836 cells, above 28%
   PASS utilization: 51.4% (target 52 +- 2)
   FAIL routing_layers: could not be checked: Invalid method. ...

The extracted clock wires are faster than the placement estimate, so the insertion delay falls from 449 to 391 ps, still 41 ps over the limit. The SLVT share follows from this run's synthesis, which had SLVT available. The routing-layer item of the floorplan check fails because the script cannot yet walk a routed database's wires, which is a fault of the script, and it reports it as a failure rather than a pass.

Not reached in this session
---------------------------

The GDS was still being written when the session had to land, so the whole sign-off run, power and IR drop (design review R8) and the scan simulation on the final netlist are not available from this pass.

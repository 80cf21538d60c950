r05: clock tree of clk, trunk, two halves and lifted SRAM gates
==============================================================

The first tree came from the stock tree builder on the placed database of the first full pass. The project's clock check read, at SS on the placement estimate::

   Latency:    min 378.3 ps at u_capture.write_ce[5]$_SDFF_PN0_/CLK
               max 448.8 ps at u_profile_a1.u_macro/clk
   SRAMs:      415.4 to 448.8 ps
   FAIL clock_tree: insertion delay 448.8 ps above 350 over 4891 sinks

The clock paths showed why. Each SRAM gate was an ICGx1, which took 150 ps and left 240 to 310 ps of slew at the 25 fF SRAM clock pin. The builder gave the gates their own macro tree and forked the register tree off it through two stacked BUFx8 roots (70 ps). Its long-wire repair reached the tree root through two SLVT buffers, and it added 508 dummy loads, buffers and inverters of all three threshold voltages that serve no logic.

The fix is in the clock tree hooks. Before the tree, each SRAM gate becomes an ICGx8DC, and clk is split at the east edge of the profile columns into a west net (1,199 sinks) and an east net (3,692). Four LVT BUFx16f buffers form the trunk: one beside macro A0 at the pin, one in spine B, and a tap for each half in the gap between the bottom and top profile macros. The trunk is held FIRM while the tree is built, because the builder otherwise moves each tap onto its tree root and leaves the trunk end unbuffered. The builder gets the two halves and ring_clk, without insertion delay, long-wire repair or dummy loads, so the gates join the register tree. After the tree, a gate whose SRAM clock is later than the latest register moves one level up its branch, with any gate on the same net, while that lowers the insertion delay.

.. list-table::
   :header-rows: 1

   * - At SS, placement estimate
     - Stock tree
     - Trunk and halves
   * - Insertion delay, min to max (ps)
     - 378.3 to 448.8
     - 290.7 to 346.5
   * - Skew (ps)
     - 70.4
     - 55.8
   * - SRAM clock pins (ps)
     - 415.4 to 448.8
     - 314.9 to 346.5
   * - Worst clock pin slew (ps)
     - 243
     - 36
   * - Clock cells
     - 683 BUFx8, 48 BUFx12, 3 SLVT, 12 ICGx1, 508 dummy loads
     - 79 BUFx16f, 475 BUFx12, 12 ICGx8DC
   * - Setup and hold WNS after the stage's repair (ps)
     - +9.8, +9.1
     - +6.1, +9.6
   * - Hold buffers
     - 1,619
     - 1,378

The margin is small, and the reason is distance. The pin sits in the south-west corner and the centre of the east sinks 270 um away, which the trunk covers in about 186 ps. The east tree needs four levels for 3,700 sinks and adds about 155 ps, so the north-east registers arrive at 341 ps and the matrix SRAM 5 ps later. The west half arrives 45 ps earlier, which puts the capture registers 29 ps before the mean register latency.

Not checked: routed parasitics, the fast corner's clock figures and sign-off's port skew on this tree.

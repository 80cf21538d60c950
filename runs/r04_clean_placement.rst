r04: placement from a clean checkout
====================================

``bash .ci/run`` was run on a fresh clone of commit 9076a35 with an empty HOME, as CI runs it. It passed every step::

   ci: 5 passed, 0 failed

The steps were the bench with mutants (12 runs, 29 of 30 mutants caught overall, 18 of 20 in control logic), ``make place``, ``signoff run --early`` on the placed database (lock, placement, sdc, constrained and exceptions pass), the floorplan and scan check, and the four-state X check. The whole run took 59 minutes beside two other flow runs on the machine, against an aim of 20 minutes. Synthesis and global placement are most of it.

The committed flow bars SLVT in synthesis and maps with ABC's area script, with the prefix adders kept as their own modules. Placement then meets setup at SS with ideal clocks::

   detailed place report_wns
   wns max 0.00
   detailed place report_worst_slack
   worst slack max 12.21

Utilization is 50.7% (20,527 um2) with 49,787 standard cells, none of them SLVT. Hold before the clock tree is -12.8 ps on SRAM write data, which the tree stage repairs.

r06: whole sign-off of the first routed database
================================================

We ran ``signoff run signoff/iqme.toml`` whole on the final database of run r03 (``-D results=`` its results folder, 6 cores, 39 minutes), with the sign-off configuration of commit 1424555. The RTL was the same as in r03. The verdict was ``SIGNOFF FAIL``, 21 checks passed and 8 failed::

   SIGNOFF FAIL iqme (not signed off): 21 passed; failed: gatesim, rtl, crossings, routing, power, ir, electrical, record

Timing passed at both corners in both modes with the extracted parasitics (``slack`` 36 of 36 items, ``clocks`` 16 of 16, port skew included), with a worst setup slack of +39.5 ps and a worst hold slack of +3.8 ps. DRC, LVS, coverage and mutants passed as well. Each failure and what followed from it:

.. list-table::
   :header-rows: 1

   * - Check
     - What it reported
     - Cause and fix
   * - ``gatesim``
     - ``ring read of 0c gives 000000dc, ZERO_CHAINS expected 00`` in ``test=ring`` on both netlists, with random initial state
     - The solver's ``ZERO_CHAINS`` register had no reset, and the interface gives 0x00 as its reset value. The RTL bench starts from zeros and could not see it. The register now resets. The RTL bench, rebuilt with random initial state, fails the same way without the fix and passes all 12 runs with three seeds with it.
   * - ``rtl``
     - ``224 of 5142 registers' next states differ from the RTL: u_solver.accumulator[1][0], ...``
     - The solver's accumulator ring was an unpacked array. Synthesis kept two of its entries as one 80-bit register named ``accumulator[0]``, so the registers no longer paired by name. The outputs and the other registers were proved equal. The ring is now one packed vector. The same check on the next synthesis then found the solver's snapshot prefetch buffer merged in the same way (144 registers), so it and the two blend tag pipelines are packed too.
   * - ``crossings``
     - ``other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken``
     - A second entry for the reset inputs in ``shift`` mode matched nothing, because the check does not search the shift mode. The entry is removed. With the ``reset`` entry alone the check passed on the same database (5 of 5 items).
   * - ``routing``
     - ``rules/Metal_Spacing/M4: 1 ... cross_rdata[0] and inst:u_power_sums.u_macro at 205.772 44.184 um``
     - The marker that detailed routing left in r03. The floorplan now places the cross sums 2.16 um above the power sums.
   * - ``power``, ``ir``
     - ``power.workload is plusargs, or one of the bench's runs``
     - The workload named the run without its seed. With ``test=workload,seed=1`` both passed on the same database: 74.4 mW, of which 50.0 mW in the macros, and a static drop of 0.85% (5.9 mV).
   * - ``electrical``
     - ``slew/func/SS: 1 pins over; worst u_profile_c0.u_clock_gate.u_icg/GCLK 0.3252 ns (at most 0.32)``
     - The SRAM clock gates were ICGx1 cells in r03. The clock tree flow of run r05 sizes them to ICGx8DC.
   * - ``record``
     - ``runs/signoff.csv has no row for iqme``
     - ``make signoff`` now runs the command with ``--record``.

The drc check ran the deck on 88 of the die's 437 windows, as the command draws them, and left 40,036 markers in 13 rules that stock blocks also break. The ``rtl`` check left 92 register points undecided by its proof, mostly the top bits of the lane squares.

The project's scan shift simulation passed on this database through all 16 chains, and the floorplan check's new routing-layer item passed on its routed wires.

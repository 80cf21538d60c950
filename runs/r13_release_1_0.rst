r13: release 1.0 rebuilt from a clean checkout, and the release bars
=====================================================================

Release 1.0 is tag ``v1.0`` (commit f46e437). A clean checkout of that commit, with the locked limits beside it so that ``lock`` had something to compare, ran ``make signoff`` on 8 threads. It rebuilt both databases in 80 minutes and gave:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``signoff run --release`` on the same databases
   * - ``iqme`` (revision A)
     - SIGNOFF PASS, 28 passed, ``lock`` checked
     - PASS, 29 passed
   * - ``iqme_b`` (revision B, round 1)
     - SIGNOFF PASS, 29 passed
     - PASS, 30 passed

Every figure of that run equalled the README's figures of release 1.0 (runs r10 and r11), so the flow repeated exactly on 8 threads. The counts above are those written down when the run was made; its logs and reports were not kept, and this record has no excerpt of them.

The release bars judge the same checks with nothing allowed to stay open, which release 1.0 met, since its pending list was empty.

signoff-10: the rows of revisions B and C renewed with --record
===============================================================

The sign-off command was run with ``--record`` and with ``--only`` on the
checks that measure the recorded figures (size, design, bench, placement,
slack, power, exceptions, constrained, routing and record), on the
layouts of revisions B and C of run field-05 (flow of commit 0d80abb),
the same layouts that signoff-revb-02 and signoff-revc-01 judged in full.
The runs were made side by side in a clean clone of commit 4ff6c11 whose
build folder held those layouts, on 2026-12-22 from 02:25 to 03:21:

- ``signoff run signoff/tmu-revb.toml --only ... --record -j 7``
- ``signoff run signoff/tmu-revc.toml --only ... --record -j 8``

The clone stood outside the project's usual place, so the lock check had
nothing to compare (N/A); it was not needed for the figures. With
``--only``, ``--record`` renews the figures of the checks run, and these
are all 17 figures of each configuration's rows in ``runs/signoff.csv``.
Revision B's rows held release 1.0's figures; revision C had none.

.. code-block:: text

   signoff 1.6d: tmu-revb (block, asap7)
   PASS  size         2 of 2 items passed, 51 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  bench        15 of 15 items passed, 195 s
   PASS  placement    4 of 4 items passed, 555 s
   PASS  slack        36 of 36 items passed, 990 s
   PASS  power        3 of 3 items passed, 1121 s
   PASS  exceptions   3 of 3 items passed, 3121 s
   PASS  constrained  19 of 19 items passed, 3121 s
   PASS  routing      6 of 6 items passed, 3640 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL tmu-revb (not signed off): 9 passed; not applicable: lock, record

   signoff 1.6d: tmu-revc (block, asap7)
   PASS  routing      6 of 6 items passed, 3471 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL tmu-revc (not signed off): 9 passed; not applicable: lock, record

The figures written equal those of signoff-revb-02 and signoff-revc-01:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tmu-revb``
     - ``tmu-revc``
   * - Setup slack, worst (func, SS)
     - 120.9 ps
     - 120.8 ps
   * - Hold slack, worst (FF)
     - 7.4 ps
     - 7.4 ps
   * - Power on the workload
     - 110.02 mW
     - 110.02 mW
   * - Cell area, wire length
     - 11,130 um2, 797,859 um
     - 11,130 um2, 798,199 um
   * - Cells after synthesis (the command's count), timed endpoints
     - 53,914, 70,610
     - 54,783, 70,612

These are partial runs and sign nothing off; the sign-off of the three
revisions is ``make signoff`` on a clean checkout with these rows
(run signoff-11), whose record check compares its figures with them.

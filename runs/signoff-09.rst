signoff-09: the base signed off, with --record
==============================================

The sign-off command with ``--record`` on the same base layout as
signoff-08 (run field-05, flow of commit 0d80abb), with 5 jobs beside
revision B's run. It renewed the base's rows of ``runs/signoff.csv``, and
with them the record check has nothing to judge in this run.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4200 s
   PASS  routing      6 of 6 items passed, 4358 s
   PASS  mutants      2 of 2 items passed, 4434 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal signoff-08's: setup slack 126.7 ps at SS, hold 7.3 ps at
FF, 11,114 um2 of cells, 110.0 mW. The project's own checks of signoff-08
ran on the same layout and pass. This is a run in the working checkout,
not ``make signoff`` on a clean one, and not a release run.

signoff-release-01: release runs of both revisions
==================================================

The sign-off command was run with ``--release`` on both configurations,
side by side at four cores each, on 2026-12-21 from 09:39 to 11:18:

- ``signoff run signoff/tmu.toml --release -D build=build -j 4`` in a
  clean checkout of commit 53f5377 whose build folder held the base
  layout of run signoff-06 (made there by ``make signoff-base`` on commit
  9139cdb; no later commit changes the design, the flow up to the final
  layout or the configuration);
- ``signoff run signoff/tmu-revb.toml --release -D build=build -j 4`` in
  a clean checkout of commit 53f5377 whose build folder held revision B of
  run signoff-revb-01 (made there by ``make signoff-revb`` on commit
  8f2ab71).

The release bars allow no open item; ``signoff/pending`` does not exist.
Both runs compared their figures with ``runs/signoff.csv`` and found
every recorded figure within its tolerance.

.. code-block:: text

   signoff 1.6d: tmu (block, asap7)
   PASS  slack        36 of 36 items passed, 2073 s
   PASS  routing      6 of 6 items passed, 5040 s
   PASS  drc          3 of 3 items passed, 5581 s
         note: the deck ran on 126 of the die's 627 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5674 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: tmu-revb (block, asap7)
   PASS  frozen       6 of 6 items passed, 846 s
         note: clock_tree: frozen.except allows 1 changes
   PASS  slack        36 of 36 items passed, 2498 s
   PASS  routing      6 of 6 items passed, 5358 s
   PASS  drc          3 of 3 items passed, 5795 s
         note: the deck ran on 126 of the die's 627 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5916 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``"release": true`` and no check that was not run.
The figures equal those of signoff-06 and signoff-revb-01:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tmu``
     - ``tmu-revb``
   * - Setup slack, worst (func, SS)
     - 89.9 ps
     - 62.4 ps
   * - Hold slack, worst (FF)
     - 8.3 ps
     - 8.3 ps
   * - Power on the workload
     - 109.41 mW
     - 109.42 mW
   * - Cell area, wire length
     - 10,931 um2, 790,390 um
     - 10,942 um2, 791,790 um
   * - DRC markers in the judged rules
     - 0 (66,286 in the 12 rules that stock blocks break, not judged)
     - 0 (66,482 so)
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - ECO cells added, moved, removed; nets rerouted
     -
     - 136, 0, 23; 283

The mutant draws are the same as in the earlier runs of each
configuration. The base survivors are 1, 14 and 22 of the whole set and 96
of the control set, each analysed in runs mutants-01 and mutants-02.
Revision B's draw leaves 1, 14 and 22, and 92 and 98 of the control set;
98 is the base's 96 at its revision B line. 92 (``finder_found`` stuck at
0 in the match engine's ``sweep_done``) was not analysed before this run;
run mutants-03 shows how it acts and adds the test that catches it, after
this run.

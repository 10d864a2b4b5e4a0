signoff-12 to signoff-14: revision C with the old wires kept
=============================================================

Revision C's change now keeps the old wires of its changed nets and cuts
them back on M1 to M4 (run revc-eco-02), so its layout and frozen list
changed after run signoff-11. The base and revision B are untouched:
from commit 65c47c6 to this record the changes are revision C's change
scripts, its make include, its frozen list, its bench patch and
documents, so signoff-11's verdicts on ``tmu`` and ``tmu-revb`` stand.
Revision C was signed off again in three runs on 2026-12-22, each with
its base and revision B rebuilt in an empty build folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
   * - signoff-12
     - 62df4e4
     - ``signoff run signoff/tmu-revc.toml --record``
     - SIGNOFF PASS, 29 checks, record written
   * - signoff-13
     - 62df4e4
     - ``make signoff-revc SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 checks; change, proofs, own checks and views
       exit 0
   * - signoff-14
     - 69fd84f
     - ``make signoff-revc SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS with the new bench, 30 checks; change, proofs, own
       checks and views exit 0

The sign-off command refuses ``--release`` together with ``--record``
("CI and releases compare figures with the record; write it in a run of
your own"), so the record was written first. Between signoff-13 and
signoff-14 the bench patch of revision C gained the runs of revc-bench-03;
a run with ``--only bench --record`` then wrote the same four bench
figures again.

.. code-block:: text

   signoff 1.6d: tmu-revc (block, asap7)            signoff-13
   PASS  frozen       17 of 17 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 345 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  slack        36 of 36 items passed, 976 s
   PASS  drc          3 of 3 items passed, 1567 s
   PASS  routing      6 of 6 items passed, 2475 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu-revc: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   signoff 1.6d: tmu-revc (block, asap7)            signoff-14
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  frozen       17 of 17 items passed, 316 s
   PASS  bench        15 of 15 items passed, 409 s
   PASS  lvs          7 of 7 items passed, 460 s
   PASS  coverage     3 of 3 items passed, 905 s
   PASS  slack        36 of 36 items passed, 966 s
   PASS  gatesim      24 of 24 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 1612 s
   PASS  mutants      2 of 2 items passed, 1698 s
   PASS  routing      6 of 6 items passed, 2248 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu-revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: revision C change and proof exit 0, command exit 0, own checks and views exit 0

Commit 69fd84f holds the record that signoff-14 compared with; the
commits after it change documents and records only. Both proofs of
revision C passed again in signoff-14, the RTL against its synthesis and
that synthesis against the change's final netlist
(``tools/logs/revc_proofs.rst``).

The frozen check holds the base layers, ports, pins, pin order, outline,
clock tree and M5 to M9 and V4 to V9 to revision B's final layout, and the
goals hold cells added, removed, moved and resized to 0. The routing check
finds no open or short, with the 48 dead ends that the cut leaves (run
revc-eco-02). The own checks passed in both release runs: the floorplan
check with the 12 spare cells in use (0 misses), the SRAM clock 102.5 ps
ahead of the register mean at FF, the reset check on revision C's RTL and
synthesis, SLVT 2.18% after synthesis and 2.26% in the final layout, and
the scan shift through the 16 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11
     - signoff-14
   * - Masks that change against revision B
     - M1 to M7, V1 to V6
     - M1 to M4, V1 to V3
   * - Setup slack at SS, hold slack at FF
     - 120.8 ps, 7.4 ps
     - 120.8 ps, 7.4 ps
   * - Wire length
     - 798,199 um
     - 798,241 um
   * - Cells in the layout, cell area
     - 66,582, 11,130 um2
     - 66,582, 11,130 um2
   * - Power on the workload at TT
     - 110.02 mW
     - 110.02 mW
   * - Static IR drop, VDD and VSS
     - 1.16%, 1.87%
     - 1.16%, 1.87%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Line and branch coverage
     - 99.83%, 99.34%
     - 99.83%, 99.34%

DRC ran on the command's sample of windows. ``make signoff`` in one call
was not run again on these commits.

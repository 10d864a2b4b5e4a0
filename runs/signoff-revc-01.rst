signoff-revc-01: revision C, the metal-only change
==================================================

The sign-off command with ``signoff/tmu-revc.toml`` on the layout of run
revc-eco-01 (base of run field-05), with 4 jobs while the base's and
revision B's runs shared the machine. Every check passes but the record
check, which finds no row for ``tmu-revc`` in ``runs/signoff.csv``: a
first run with ``--record`` writes it, and this run was made without it.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 608 s
   PASS  equiv        6 of 6 items passed, 1256 s
   PASS  drc          3 of 3 items passed, 6074 s
   PASS  mutants      2 of 2 items passed, 6130 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for tmu-revc: run once with --record, and commit it
   SIGNOFF FAIL tmu-revc (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The frozen check holds the base layers, ports, pins, pin order, outline,
clock tree and M8, M9 and V7 to V9 to revision B's final layout, and the
goals hold cells added, removed, moved and resized to 0 (all 0, 26 nets
rerouted). The project's own checks pass on the same layout: the
floorplan check with the 12 spare cells in use (0 misses), the SRAM clock
102.5 ps ahead of the register mean at FF, the reset check on revision
C's RTL and synthesis, SLVT 2.18% after synthesis and 2.26% in the final
layout, and the scan shift through the 16 chains. Both equivalence
proofs pass (``tools/logs/revc_proofs.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C
   * - Setup slack at SS, hold slack at FF
     - 120.8 ps, 7.4 ps
   * - Logic cells after synthesis of revision C's RTL
     - 54,630
   * - Cells in the layout, cell area
     - 66,582, 11,130 um2
   * - Power on the workload at TT
     - 110.02 mW
   * - Static IR drop, VDD and VSS
     - 1.16%, 1.87%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
   * - Line and branch coverage
     - 99.83%, 99.34%

The bench of this run is that of the sources as they stood when its bench
check ran; the bench of commit 0d80abb, which adds ``credit_clear_header``,
passed its own run (revc-bench-02). Not run: ``--record`` and
``--release``. DRC ran on the command's sample of windows.

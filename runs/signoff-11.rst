signoff-11: ``make signoff`` with the release bars, in one call on a clean checkout
===================================================================================

Commit 65c47c6 was cloned into an empty folder on 2026-12-22, its build
folder pointed at an empty folder, and
``make signoff SIGNOFF_FLAGS=--release`` was run there under ``time``,
from 03:32 to 06:46 (194 minutes). The one call built the base from
the RTL to GDS, revision B's two ECO stages and revision C's metal-only
change (nine minutes), then ran the base and revision B side by side
and revision C after the base. Each lane ran the sign-off command with
``--release``, the project's own checks and the hand-off views, and the
ECO lanes also proved every step equivalent. The record check of each run
compared its figures with ``runs/signoff.csv`` (the base's rows from
signoff-09, revisions B and C's from signoff-10).

The first call, on commit 114622e, failed its base lane at once: both
lanes checked the same source sums, and one removed the other's temporary
sum file. Commit 65c47c6 gives each make its own temporary file, renamed
into place, and the same for the feed points that the base lane writes
while revision B's run reads them. Twenty rounds of three makes updating
one sum file at once failed with the old rule and passed with the new one. The failed call was stopped
and is not counted.

The final DEFs of the three revisions are byte for byte those of run
field-05, which signoff-08, signoff-09, signoff-revb-02, signoff-revc-01
and signoff-10 judged.

.. code-block:: text

   signoff: base command exit 0, own checks and views exit 0
   signoff: revision B ECOs and proofs exit 0, command exit 0, own checks and views exit 0
   signoff: revision C change and proof exit 0, command exit 0, own checks and views exit 0
   signoff: the three sign-offs took 185 minutes

Base
----

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3282 s
   PASS  drc          3 of 3 items passed, 3292 s
   PASS  exceptions   3 of 3 items passed, 4778 s
   PASS  clocks       10 of 10 items passed, 4779 s
   PASS  constrained  19 of 19 items passed, 4779 s
   PASS  sdc          20 of 20 items passed, 4782 s
   PASS  routing      6 of 6 items passed, 5293 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks in the same lane: 0 floorplan misses (outline, macros, pins in
the frozen and committed order, 16 chains of 1,005 to 1,006 flops, every
flop and clock gate on ``scan_en``, 64 spare groups present, tied, fixed
and on the free-running tree, every cell within 23.4 um of a group); the
SRAM clock 102.5 ps ahead of the register mean at FF, skew 23.9 ps at FF
and 31.0 ps at SS; the four-state reset check from X and from random
starts on the RTL and the synthesised netlist; SLVT 2.04% after synthesis
and 2.18% final, utilisation 48.54%; the scan shift through all 16 chains
at 100 MHz; hold margins at FF of 12.7 ps at the north inputs, 37.8 ps at
the north outputs, 8.1 ps from register to register, 75.7 ps at the SRAM
inputs and 49.3 ps at the scan inputs.

Revision B
----------

Both ECO stages ran on the base's routed database and both steps were
proved equivalent (RTL to synthesis and synthesis to ECO, for each).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 3471 s
   PASS  routing      6 of 6 items passed, 4938 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks: 0 floorplan misses, the SRAM clock 102.5 ps ahead at FF, skew
24.0 ps at FF and 30.9 ps at SS over 16,085 clock pins, the reset checks,
SLVT 1.10% after synthesis and 2.26% final, utilisation 48.56%, the scan
shift, hold margins at FF of 12.9, 37.6, 8.1, 75.6 and 49.3 ps in the same
order as the base's.

Revision C
----------

The change rewired spare cells of three groups on revision B's routed
database in its three phases and was proved equivalent to revision C's
RTL (RTL to synthesis, and synthesis to the change, with the taken spare
flop carrying its register's name in the proved copy).

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 588 s
   PASS  mutants      2 of 2 items passed, 2697 s
   PASS  routing      6 of 6 items passed, 4245 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu-revc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check kept base layers, ports, pins, pin order, outline, clock
tree, M8, M9 and V7 to V9 of revision B's final database, and the goals
held 0 cells added, removed, moved and resized (26 nets rerouted). Own
checks: 0 floorplan misses with the used spare cells taken out of the
spare-group test, the SRAM clock 102.5 ps ahead at FF, skew 24.0 ps at FF
and 30.9 ps at SS, the reset checks, SLVT 2.18% after synthesis and 2.26%
final, utilisation 48.56%, the scan shift, and the same hold margins as
revision B's.

Figures
-------

Every report carries ``"release": true`` and no check that was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tmu``
     - ``tmu-revb``
     - ``tmu-revc``
   * - Setup slack, worst (func, SS)
     - 126.7 ps
     - 120.9 ps
     - 120.8 ps
   * - Hold slack, worst (FF)
     - 7.3 ps
     - 7.4 ps
     - 7.4 ps
   * - Power on the workload
     - 110.00 mW
     - 110.02 mW
     - 110.02 mW
   * - Cells placed, cell area, wire length
     - 66,468, 11,114 um2, 796,425 um
     - 66,582, 11,130 um2, 797,859 um
     - 66,582, 11,130 um2, 798,199 um
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Line and branch coverage
     - 99.83%, 99.32%
     - 99.83%, 99.34%
     - 99.83%, 99.34%
   * - ECO cells added, removed, moved, resized; nets rerouted
     -
     - 137, 23, 46, 150; 581
     - 0, 0, 0, 0; 26

CI (``.ci/run``) on a clean clone of 65c47c6 with an empty HOME passed 14
of 14 steps in 1,344 s, while revision C's sign-off shared the machine.
DRC ran on the command's sample of windows in each run.

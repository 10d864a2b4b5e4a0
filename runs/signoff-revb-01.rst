signoff-revb-01: revision B signed off
======================================

Commit 8f2ab71 was cloned into an empty folder and ``make signoff-revb
SIGNOFF_FLAGS=--record`` was run there with an empty build folder. It
rebuilt the base layout (the same as signoff-06's), applied both patches
of RTL and bench to a copy of the sources, ran the two ECO stages (runs
eco-01 and eco-02), proved both steps, and ran the sign-off command with
``signoff/tmu-revb.toml``, the project's own checks and the hand-off
views of revision B.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 772 s
         note: clock_tree: frozen.except allows 1 changes
   PASS  slack        36 of 36 items passed, 1809 s
   PASS  mutants      2 of 2 items passed, 3191 s
   PASS  drc          3 of 3 items passed, 3214 s
   SIGNOFF PASS tmu-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the final layout with the base's: ports, pins,
pin order, outline and clock tree unchanged, the one new sink on the
clock tree excepted with its reason. Its figures, and the goals that bound
them, are 136 cells added (at most 400), 0 moved (at most 1,000), 23
removed, none resized and 283 nets rerouted. The mutant check draws its
own 30 mutants over the revision B RTL and caught 27 (90%), and 18 of 20 in
control logic (90%).

The project's own checks of revision B ran in the same run on its final
layout: the floorplan and pin-order check (outline, pins and the committed
pin order), the clock figures, the four-state reset check on the revision
B RTL and its synthesis, the Vt mix, the scan shift through all 16 chains
(chain 4 now 1,002 flops) and the hold margins. All passed: 0 floorplan misses, the SRAM clock 104.4 ps ahead of the mean at FF, the reset check from X and from random starts, SLVT 1.10% after synthesis and 2.44% in the final layout, and the scan shift at 100 MHz; the hold margins are those of the base but at the scan inputs (53.2 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, signoff-06
     - Revision B, signoff-revb-01
   * - Setup slack at SS
     - 89.9 ps
     - 62.4 ps
   * - Hold slack, worst (FF)
     - 8.3 ps
     - 8.3 ps
   * - Cells in the layout, cell area
     - 64,892, 10,931 um2
     - 65,005, 10,942 um2
   * - Synthesised cells
     - 54,317
     - 53,914
   * - Power on the workload at TT
     - 109.4 mW
     - 109.4 mW
   * - Static IR drop, VDD and VSS
     - 1.05%, 1.86%
     - 1.05%, 1.86%
   * - Wire length
     - 790,388 um
     - 791,792 um
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20

Revision B's two worst setup paths at SS are the credit reserve's, both
from ``head_q``: into ``ring_stalled_q`` through the head's unmatched flag
and the new gate (62.4 ps), and through the added logic into the free
count (64.0 ps). The base block's worst path, in the table age compare,
is next at 89.9 ps.

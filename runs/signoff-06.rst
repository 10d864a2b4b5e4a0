signoff-06: the base block signed off
=====================================

Commit 9139cdb was cloned into an empty folder and ``make signoff-base``
was run there with an empty build folder: the layout to GDS (flow run e5
of route-05, the same byte for byte), the sign-off command, the own checks
and the hand-off views. The own checks and views passed, but the sign-off
command was killed by the machine's out-of-memory handler near its end,
while three other sign-off runs shared the machine. The command was then
run again alone on the same checkout and build folder, with ``--record``
and 6 jobs; that run is signoff-06.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3990 s
         all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
         control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  clocks       10 of 10 items passed, 4664 s
   PASS  routing      6 of 6 items passed, 5266 s
   SIGNOFF PASS tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes, the mutant score among them, so ``signoff/pending`` is
empty. The run renewed the base block's rows of ``runs/signoff.csv``.

The project's own checks, from ``make signoff-base`` on the same layout:
0 floorplan misses with the frozen outline and the committed pin order,
the SRAM clock 104.4 ps ahead of the mean at FF (80 asked), the four-state
reset check on the RTL and its synthesis, SLVT 2.04% after synthesis and
2.31% in the final layout (25% allowed), the scan shift through all 16
chains, and the hold margins given in the integration notes.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-04
     - signoff-05 (run e4)
     - signoff-06 (run e5)
   * - Verdict
     - OPEN (mutants)
     - PASS
     - PASS
   * - Setup slack at SS
     - 152.4 ps
     - 110.8 ps
     - 89.9 ps
   * - Hold slack, worst mode and corner
     - 4.6 ps
     - 0.9 ps (scan input, SS)
     - 8.3 ps (FF)
   * - Cells in the layout, cell area
     - 74,274, 11,747 um2
     - 64,968, 10,947 um2
     - 64,892, 10,931 um2
   * - Utilisation
     - 49.6%
     - 48.2%
     - 48.2%
   * - Power on the workload at TT
     - 106.5 mW
     - 109.4 mW
     - 109.4 mW
   * - Static IR drop, VDD and VSS
     - 1.06%, 1.84%
     - 1.05%, 1.86%
     - 1.05%, 1.86%
   * - Mutants, all and control
     - 25 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Setup slack fell from 152 to 90 ps with the hold work. The worst path is
now in the posted-receive table's age compare, from ``read_bin_q`` into
``entry_age``; why the rebuilt tree and repair leave less on it was not
traced, since the flow's setup repair only aims at a 10 ps margin. Power
rose by 3 mW although 9,400 cells left; this was not broken down.

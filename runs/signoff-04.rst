signoff-04: make signoff on a clean checkout of the sharper bench
=================================================================

Commit 4535d2d, which holds the sharper bench of mutants-01 and the
recorded figures of signoff-03, was cloned into an empty folder and
``make signoff`` was run there with an empty build folder, 8 cores for
the sign-off command and the flow pinned to 8 more.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2537 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2788 s
   PASS  routing      6 of 6 items passed, 4541 s
   PASS  record      19 of 19 items passed, 0 s
   SIGNOFF OPEN tmu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: command exit 0, own checks and views exit 0

Every check passed but the mutant score, which stands in
``signoff/pending``. The record check compared the run's 19 main figures
with ``runs/signoff.csv`` and found them within 2%; the synthesised
netlist and the final DEF are the same byte for byte as those of
signoff-03 and route-04, so the flow repeats exactly at its fixed thread
count. The run took 81 minutes, 76 of them in the sign-off command.

The project's own checks passed in the same run: floorplan and scan
targets (0 misses), SRAM clock offset (92.7 ps at FF against 80), the
four-state reset check on the RTL and the synthesised netlist, the Vt mix
(SLVT 2.04% after synthesis, 3.59% in the final layout, against 25%) and
the scan shift through all 16 chains of the final netlist. The hand-off
views were written.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03
     - signoff-04
   * - Setup slack at SS (ps)
     - 152.4
     - 152.4
   * - Hold slack, worst (ps)
     - 4.6
     - 4.6
   * - Static IR drop, worst rail
     - 1.84%
     - 1.84%
   * - Power on the workload (mW)
     - 106.5
     - 106.5
   * - Mutants caught, all and control
     - 19 of 30, 18 of 20
     - 25 of 30, 19 of 20
   * - Line and branch coverage
     - 99.13%, 98.20%
     - 99.83%, 99.32%

DRC was also run alone on the same layout with another draw of the deck's
windows (``--seed 2``, 126 other windows of the 627): it passes, with
65,270 markers in the 12 rules that stock blocks break too. The two
draws cover at most 252 of the 627 windows, so the rest of the die has
not been run through the deck.

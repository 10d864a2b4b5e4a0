signoff-07: ``make signoff`` in one call on a clean checkout
============================================================

Commit d37d4a1 was cloned into an empty folder on 2026-12-21, its build
folder pointed at an empty folder, and ``time make signoff`` was run
there, from 13:29 to 17:31 (241 minutes). No commit after 2210cb2 changes the design,
the flow, the bench or a check, so the run stands for release 1.0. The
one call built the base block from the RTL to GDS, ran the sign-off
command on it, its own checks and its hand-off views (``signoff-base``),
then both ECOs on the base's routed database with their proofs, the
sign-off command on revision B, its hand-off views and own checks
(``signoff-revb``).

An earlier call on a clean checkout of commit e5b7c6c passed its base
half (the same verdict and figures as below, and a final DEF equal byte
for byte to that of signoff-release-01's checkout); its revision B half
was still in the sign-off command, passing, when the machine was shut
down, so that call gave no verdict for revision B and is not counted.

Base half
---------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3638 s
   PASS  drc          3 of 3 items passed, 3825 s
         note: the deck ran on 126 of the die's 627 windows; --seed draws others
         note: 66286 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 5991 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: base command exit 0, own checks and views exit 0

The figures equal those of signoff-06 and signoff-release-01: setup
89.9 ps at SS, hold 8.3 ps, 10,931 um2 of cells, 790,390 um of wire,
109.41 mW, 27 of 30 mutants and 19 of 20 in control, survivors 1, 14, 22
and 96 as before. The record check found every figure of
``runs/signoff.csv`` within its tolerance.

Own checks of the base, in the same call: 0 floorplan misses (outline,
macros, pins in the frozen and committed order, 16 chains of 1,001 to
1,002 flops, every flop and clock gate on ``scan_en``); the SRAM clock
104.4 ps ahead of the register mean at FF (at least 80 asked), skew
20.8 ps at FF and 32.7 ps at SS; the four-state reset check from X and
from random starts on the RTL and its synthesis; SLVT 2.04% after
synthesis and 2.31% in the final layout (at most 25%), utilisation
48.22%; the scan shift through all 16 chains; hold margins at FF of
12.1 ps at the north inputs, 34.4 ps at the north outputs, 8.6 ps from
register to register, 79.3 ps at the SRAM inputs and 53.6 ps at the scan
inputs. The hand-off timing models came out at a minimum period of
985.4 ps (SS) and 571.1 ps (FF), each written with its corner alone
loaded.

Revision B half
---------------

Both ECO stages ran on the base's routed database: the credit reserve
added 123 cells, removed 23 and moved none, with 213 nets rerouted
(setup at SS in the flow's own timing 81.3 ps before, 47.5 ps after);
the reserved contexts added 13 cells, moved none and rerouted 41 nets,
with the new configuration flop linked into chain 4 (16,021 scan flops
chained). Both steps were proved equivalent again, each step's RTL
against its synthesis and that against the ECO netlist (both
EQUIVALENT, exit 0).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 856 s
         note: clock_tree: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed, 3342 s
   PASS  drc          3 of 3 items passed, 3364 s
         note: the deck ran on 126 of the die's 627 windows; --seed draws others
         note: 66482 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 5577 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: revision B ECOs and proofs exit 0, command exit 0, own checks and views exit 0
   make signoff exit 0

The figures equal those of signoff-revb-01 and signoff-release-01: setup
62.4 ps at SS, hold 8.3 ps, 136 cells added, 0 moved, 23 removed, 283
nets rerouted, 10,942 um2, 791,792 um of wire, 109.42 mW. The mutant
check caught 27 of 30 (90%) and 19 of 20 in control logic (95%): with
the bench of 2210cb2, 92 is now caught, as run mutants-03 found, and the
survivors are 1, 14, 22 and 98 (the base's 96 at its revision B line).

Own checks of revision B, in the same call: 0 floorplan misses with the
frozen outline and the committed pin order; the SRAM clock 104.4 ps
ahead of the mean at FF; the four-state reset check on the revision B
RTL and its synthesis; SLVT 1.10% after synthesis and 2.44% in the final
layout, utilisation 48.24%; the scan shift through all 16 chains; hold
margins as the base's but at the scan inputs (53.2 ps at FF, 100.3 ps at
SS). The hand-off timing models came out at a minimum period of
1,019.2 ps (SS) and 571.1 ps (FF).

Two more DRC draws ran beside this call on its layouts (run
drc-seed-02).

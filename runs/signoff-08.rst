signoff-08: the base with the spare field
=========================================

``make signoff-base`` in the working checkout on the layout of run
field-05 (the flow of commit 0d80abb), the sign-off command with 5 jobs
while revision C's ran beside it. Every check of the design passes; the
record check fails, because the figures moved from release 1.0's row of
``runs/signoff.csv`` and this run was not made with ``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2045 s
   PASS  clocks       10 of 10 items passed, 4229 s
   PASS  drc          3 of 3 items passed, 4873 s
   PASS  mutants      2 of 2 items passed, 4966 s
         all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
         control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   FAIL  record       18 of 19 items passed, 0 s
         fail setup_slack_ns: 0.12671, recorded as 0.089913 (within 0.0213)
   SIGNOFF FAIL tmu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same call pass: the floorplan check with
its spare groups (0 misses, every cell within 23.4 um of a group's
centre), the SRAM clock 102.5 ps ahead of the register mean at FF, the
four-state reset check on the RTL and its synthesis, SLVT 2.04% after
synthesis and 2.18% in the final layout, and the scan shift through the 16
chains of 1,005 and 1,006 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-07)
     - With the spare field (signoff-08)
   * - Setup slack at SS, hold slack at FF
     - 89.9 ps, 8.3 ps
     - 126.7 ps, 7.3 ps
   * - Cells in the layout, cell area, utilisation
     - 64,892, 10,931 um2, 48.2%
     - 66,468, 11,114 um2, 48.5%
   * - Register clock skew, port registers from the mean, clock slew at TT
     - 31.2 ps, 14.3 ps, 42.7 ps
     - 25.8 ps, 13.4 ps, 40.9 ps
   * - Static IR drop, VDD and VSS
     - 1.05%, 1.86%
     - 1.16%, 1.87%
   * - Power on the workload at TT
     - 109.41 mW
     - 110.00 mW
   * - clock network
     - 6.62 mW
     - 7.11 mW
   * - registers
     - 6.82 mW
     - 6.92 mW
   * - combinational logic
     - 4.00 mW
     - 4.00 mW
   * - SRAMs
     - 91.97 mW
     - 91.97 mW

Power rises by 0.59 mW. The spare flops draw 0.075 mW, all in their
clock pins, since their data inputs are tied, and the 34 buffers of their
clock branch (the tree builder's 31, its root and two delay stages) 0.336
mW; the gates draw 0.8 uW of leakage. That is 0.41 mW of the rise, and
the rest is the register tree's spread between layouts. The sum comes
from the power check's figure for each instance
(``build/signoff/tmu/power/instances.tsv``). The 3 mW rise of release
1.0's signoff-06 over signoff-04 is traced to the bench in run trace-01.

Not run: ``--record``, so ``runs/signoff.csv`` still holds release 1.0's
figures; the release run (``--release``). DRC ran on the command's
sample of 126 of the 627 windows.

signoff-03: make signoff on a clean checkout, every check finished
==================================================================

Commit 75c9c78 was cloned into an empty folder and ``make signoff
SIGNOFF_FLAGS=--record`` was run there with an empty build folder. It
synthesised the frozen RTL, ran the flow of route-04 to GDS, wrote the
feed points, ran the whole sign-off command with 8 cores, then the
project's own checks and the hand-off views. The bench was the one of
commit 75c9c78, before the sharper tests of the next commit.

.. code-block:: text

   PASS  size         2 of 2     PASS  design      14 of 14
   PASS  structure    7 of 7     PASS  bench       15 of 15
   PASS  coverage     3 of 3     PASS  placement    4 of 4
   PASS  crossings    3 of 3     PASS  equiv        6 of 6
   PASS  grid         7 of 7     PASS  lvs          7 of 7
   PASS  rtl          7 of 7     PASS  macros       7 of 7
   PASS  power        3 of 3     PASS  electrical  13 of 13
   PASS  parasitics   3 of 3     PASS  corners     11 of 11
   PASS  slack       36 of 36    PASS  gatesim     24 of 24
   PASS  ir           2 of 2     PASS  drc          3 of 3
   OPEN  mutants      1 of 2     PASS  exceptions   3 of 3
   PASS  constrained 19 of 19    PASS  clocks      10 of 10
   PASS  sdc         20 of 20    PASS  routing      6 of 6
   PASS  goals        3 of 3
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tmu (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: command exit 0, own checks and views exit 0

This is the first run in which every check of the command finished on
one layout. The command took 73 minutes, and the constraint audit behind
the sdc, constrained and exceptions checks and then the routing check were
the last to finish. DRC passes on the
deck's 126 windows. The mutant score is that of the bench at 75c9c78
(19 of 30); the sharper bench of the next commit catches 25 of 30.

The project's own checks passed: floorplan and scan targets (0 misses,
16 chains of 1,001 to 1,002 flops), SRAM clock offset 92.7 ps at FF
against 80, the four-state reset check on the RTL and the netlist, the Vt
mix (SLVT 2.04% after synthesis, 3.59% in the final layout), and the scan
shift through all 16 chains of the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02
     - signoff-03
   * - Setup slack at SS (ps)
     - 84.9
     - 152.4
   * - Hold slack, worst corner and mode (ps)
     - 5.2
     - 4.6
   * - Static IR drop VDD, VSS
     - 1.10%, 1.99%
     - 1.06%, 1.84%
   * - Power on the workload (mW)
     - not recorded
     - 106.5
   * - Cells in the final layout
     - 74,939
     - 74,274
   * - Cell area (um2)
     - 11,797
     - 11,747
   * - Wire length (um)
     - not recorded
     - 771,904
   * - DRC markers in judged rules
     - 677
     - 0
   * - Router violations
     - 0
     - 0

Not checked here: the four rules that need a [[rebuilt]] view, a hardened
level or a [[fault]] (none is listed), and antennas (the kit has no
antenna rules). Glitch power is left out, and the SRAM power and the
timing of SRAM paths rest on the macro's typical-only view.

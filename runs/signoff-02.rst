signoff-02: the whole sign-off on the routed block with the list of 8
=====================================================================

The frozen RTL (list of 8 entries, commit 2e547f3) went through the
committed flow of commit 7053689 to GDS in a build folder of its own
(route-02 with the port nets renamed), and then through the whole
sign-off command, every group, with the feed points of
``signoff/feed_points.toml``.

.. code-block:: text

   PASS  size         2 of 2     PASS  structure    7 of 7
   PASS  design      14 of 14    PASS  bench       15 of 15
   PASS  coverage     3 of 3     PASS  equiv        6 of 6
   PASS  crossings    3 of 3     OPEN  mutants      1 of 2
   PASS  lvs          7 of 7     PASS  placement    4 of 4
   PASS  gatesim     24 of 24    PASS  rtl          7 of 7
   PASS  grid         7 of 7     PASS  macros       7 of 7
   PASS  parasitics   3 of 3     PASS  electrical  13 of 13
   PASS  slack       36 of 36    PASS  corners     11 of 11
   FAIL  drc          3 of 5     PASS  power        3 of 3
   PASS  ir           2 of 2
         fail rule/M6.W.2: 483 of 'Max. vertical width of M6 : 640nm' at (120.18, 67.74) ...
         fail rule/V1.S.3: 194 of 'Min. corner-to-corner spacing between two V1 instances ...' at (125.53, 66.98) ...

The checks sdc, constrained, exceptions, clocks, routing, goals and record
were still running when this record was written; clocks and routing
passed on route-01 of the same flow, and the early sign-off (sdc,
constrained, exceptions) passes in CI on the placed layout.

The first whole run on this layout, before the port nets were renamed,
failed structure, equiv and rtl: the clock tree step had moved each port
onto a new net behind its buffer and left the old net with the port's
name, so a netlist written from the layout joined the two nets into a
loop with two drivers (3 loops, 915 nets with fighting drivers). The port
now keeps a net of its own name, and the inner net is renamed; structure,
equiv and rtl then passed.

Timing at every corner in both modes passes with extracted parasitics and
5% OCV. The worst hold slack is 5 ps (functional and scan shift), and the
SRAM paths, whose timing rests on the SRAM's typical-only view, are
estimates. The static drop is 1.10% on VDD and 1.99% on VSS against the
3% limit, fed at the points under the bump pads.

DRC fails on two rules that stock blocks do not break. The M6 markers sit
on the power grid's M5 to M8 via stacks over the SRAM band: each stack
leaves an M6 pad 1.6 um tall (``via6_7_120_1600``), above the 640 nm
limit on M6 width. The V1 markers lie beside the same stacks and were not
diagnosed further. The deck ran on 126 of the die's 627 windows, so the
counts are of those windows only. Both stand open in ``signoff/pending``.

The mutant score is 63% (19 of 30 caught, at least 85% asked); the
control set passes. The survivors are listed in the run's
``mutants/mutants.csv``; each needs a sharper test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after routing, area without fill
     - 74,939, 11,797 um2
   * - Setup slack at SS (flow, extracted)
     - 84.9 ps
   * - Hold slack, worst corner and mode (sign-off)
     - 5 ps
   * - IR drop VDD, VSS
     - 1.10%, 1.99%
   * - Router violations, overflow
     - 0, 0

Tiber-TMU integration notes
===========================

Tiber-TMU is delivered as one hard block, ``tmu``, of 325.566 x 181.71 um
in ASAP7, with its supply pins on M8 and M9 and its signal pins on M5 and
M7. This note gives what the chip needs to place, feed, clock and time
it. The ports and their behaviour are given in the Tiber-TMU interface,
and the design and its derivations in the Tiber-TMU plan.

Views
-----

``make hand-off`` writes the views from the final database under
``build/handoff/``. The figures below come from run signoff-03.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tmu.gds``
     - the layout, with the kit's cells merged in; the twelve SRAMs are
       references to ``fakeram_256x128`` without layout
   * - ``tmu.lef``
     - abstract: outline, pins, and obstructions on M1 to M9 and the
       threshold layers over the whole block
   * - ``tmu_slow.lib``, ``tmu_fast.lib``
     - timing models at SS (0.63 V) and FF, with the clock tree and the
       extracted wires of the block inside
   * - ``tmu.v``
     - the final netlist, without fill and tap cells
   * - ``tmu.spef``
     - parasitics extracted from the final layout
   * - ``tmu_func.sdc``, ``tmu_shift.sdc``
     - the block's constraints in the functional and scan-shift modes,
       with the port budgets worked out on the built tree
   * - ``tmu_pin_order.txt``
     - the as-built order of the north pins

The timing models leave out the block's path exceptions that use
``-through`` or ``-to``, so they may be slightly pessimistic. Paths through
the SRAMs rest on the macro's typical-only view and are estimates.

Placement and pins
------------------

The block is placed unrotated, north the long edge. The north edge holds
the interface pins in the transport engine's frozen order, west to east:
``hdr_``, ``cmd_``, ``pld_``, ``crd_``, ``cpl_`` and ``dlv_``, each bus
LSB first. The south edge holds ``clk``, ``rst_n``, ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]`` between x = 94.0 and 136.7 um. The
east and west edges have no pins. Every port has a buffer inside the
block.

The block uses M1 to M7 for signals and M8 and M9 for its grid, so the
chip routes around it, not over it.

Supplies
--------

``VDD`` and ``VSS`` are the block's M8 and M9 straps, 1.6 um wide. The M9
straps run north to south, one of each rail every 10.8 um, the two rails
interleaved. The block was signed off with each rail fed from bump pads about
16 um wide on a 50 um grid for each rail, the two rails offset by 25 um in
both directions (``VDD`` pads centred at x, y = 25 + 50i, 25 + 50j um,
``VSS`` at 50 + 50i, 50 + 50j um), with each M9 strap of the rail fed
along its length under each pad. The static drop with these feeds is
1.06% on ``VDD`` and 1.84% on ``VSS``, against 3%, at 106.5 mW on the
workload at the typical corner, of which the SRAMs take the 5 mW per
macro of the specification's estimate. A chip grid that feeds the block
from fewer points must take the drop again.

Clock
-----

``clk`` enters at the south edge and is buffered inside the block. The
mean register arrival from the ``clk`` pin, which the chip's clock tree
balances against, is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival
     - Register skew
   * - SS
     - 368 ps
     - 32 ps
   * - TT
     - 268 ps
     - not reported
   * - FF
     - 213 ps
     - 20 ps

The interface registers along the north edge lie within 14 ps of the
mean at SS and 9 ps at FF. The twelve SRAM clock pins are on an early
branch, 93 to 112 ps ahead of the mean at FF, which the chip does not
see.

Timing at the ports
-------------------

Each interface of the north edge is budgeted as a share of the 1,067 ps
period, counted from the mean clock arrival at the registers: the input
and output delays of the block's functional constraints are what the
chip may spend outside it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay outside the block
     - Output delay outside the block
   * - ``hdr_``, ``pld_``
     - 480 ps
     - 480 ps
   * - ``cmd_``
     - 530 ps
     - 530 ps
   * - ``crd_``
     -
     - 530 ps
   * - ``cpl_``
     - 430 ps
     - 430 ps
   * - ``dlv_``
     - 480 ps
     - 480 ps

The budgets assume a BUFx2 driver and a 4 fF load at each port. In scan
shift at 100 MHz every port has a 2 ns budget.

Reset and test
--------------

``rst_n`` may change at any time: it enters only the block's own
two-flop synchroniser, so the chip needs no reset synchroniser for it.
When the block is in reset after ``rst_n`` changes is given in the
Tiber-TMU interface, section Reset.

Every flop of the block is on one of 16 scan chains of 1,001 or 1,002
flops, from ``scan_in[i]`` to ``scan_out[i]``, shifted at up to 100 MHz
with ``scan_en`` high. ``scan_en`` also enables every clock gate, so the
whole block shifts. The chain order is that of the netlist. In the
functional mode ``scan_en`` must be held low.

Revision B
----------

Revision B adds a credit reserve and reserved contexts (Tiber-TMU
interface, section Revision B). It is made as two ECOs on the routed
layout and keeps the pins, outline, macros and clock tree of the base
block. The credit reserve withholds up to 8 credits while more than 240
slots are in use. The receive parser then reaches the point at which a
message needs more slots than it holds credits while up to 8 slots of the
ring are still free, and sends eager-sized messages as rendezvous
messages sooner than with the base block; with no credit left it waits
for the next return, as with the base block. This use of the rendezvous
fallback awaits the approval of the receive parser's owner. The reserved
contexts are disabled at reset and need nothing from the chip.

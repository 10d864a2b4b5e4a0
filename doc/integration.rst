Tiber-TMU integration notes
===========================

Tiber-TMU is delivered as one hard block, ``tmu``, of 325.566 x 181.71 um
in ASAP7, with its supply pins on M8 and M9 and its signal pins on M5 and
M7. This note gives what the chip needs to place, feed, clock and time
it. The ports and their behaviour are given in the Tiber-TMU interface,
and the design and its derivations in the Tiber-TMU plan.

Views
-----

The block is handed off in three revisions: the base block, revision B,
which adds two functional changes as ECOs on the base layout (section
Revision B), and revision C, a metal-only change on revision B's layout
(section Revision C). ``make signoff`` writes the views of each from its
final database, those of the base under ``build/handoff/``, of revision B
under ``build/handoff-revb/`` and of revision C under
``build/handoff-revc/``, with the same file names. All three have the
same outline, pins, pin order, macros, grid and clock tree, so the
abstract and the pin order are the same for all.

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
   * - ``tmu_func_slow.sdc``, ``tmu_func_fast.sdc``,
       ``tmu_shift_slow.sdc``, ``tmu_shift_fast.sdc``
     - the block's constraints in the functional and scan-shift modes at
       SS and FF, with the port budgets counted from the register nearest
       the mean clock arrival of that corner on the extracted tree
   * - ``tmu_pin_order.txt``
     - the as-built pin order of every edge, west to east, written from
       the final layout; it equals the committed ``doc/pin_order.txt``

Each corner's timing model and constraints are written in a session that
loads that corner alone, after the extracted wires, as the sign-off
command times each corner. The reference pin of each constraint file is
the one with which the sign-off command timed that mode and corner
(``make check-reference-pin``).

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
1.10% on ``VDD`` and 1.86% on ``VSS``, against 3%, at 109.9 mW on the
workload at the typical corner, of which the SRAMs take the 5 mW per
macro of the specification's estimate (run signoff-17; revisions B and C
give the same to within 0.01%). A chip grid that feeds the block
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
     - 394 ps
     - 61 ps
   * - TT
     - 288 ps
     - not reported
   * - FF
     - 229 ps
     - 37 ps

The mean arrivals are the sign-off command's (run signoff-17, the base),
the skews those of the final layout's own report; the spare flops are
among the registers. The interface registers along the north edge lie
within 18 ps of the mean at SS and 13 ps at FF. The twelve SRAM clock
pins are on an early branch, 113 to 129 ps ahead of the mean at FF, which
the chip does not see. Revisions B and C keep the tree
as built: revision B's one new register joins an existing clock gate's
leaf, and revision C's flop is a spare flop already on the tree.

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

Hold margins
~~~~~~~~~~~~

The minimum input and output delays are 0 ps from the mean arrival, as
the specification gives them. The block keeps these hold margins on its
own extracted wires (``make hold-margins``, run signoff-17), which the
chip's flat timing starts from; a block's hold inside flat timing of the
whole chip can read a few picoseconds worse than alone.

.. list-table::
   :header-rows: 1

   * - Paths
     - FF
     - SS
   * - north inputs to their registers
     - 11.5 ps
     - 35.0 ps
   * - registers to north outputs
     - 34.6 ps
     - 73.2 ps
   * - register to register, functional mode
     - 2.1 ps
     - 18.0 ps
   * - SRAM inputs
     - 85.3 ps
     - 200.0 ps
   * - scan inputs to the first flop of each chain, scan shift
     - 41.5 ps
     - 80.7 ps
   * - register to register, scan shift
     - 2.1 ps
     - 18.0 ps

The sign-off command, with its own extraction, reads the worst hold of
the base block as 0.9 ps at FF in both modes, on the scan link from a
spare flop to the next flop of its chain. A north input that loads
one register has a delay cell as its port buffer, so its hold margin does
not rest on the chip's wire to the pin.

Reset and test
--------------

``rst_n`` may change at any time: it enters only the block's own
two-flop synchroniser, so the chip needs no reset synchroniser for it.
The chip must hold it low for at least two periods of ``clk`` with
``clk`` running, since a pulse that no rising edge samples is missed.
Whatever the phase of a change, the block is in reset at most four
cycles after ``rst_n`` falls and leaves it at most five cycles after it
rises. The Tiber-TMU interface, section Reset, gives the edges.

Every flop of the block is on one of 16 scan chains of 1,005 or 1,006
flops, from ``scan_in[i]`` to ``scan_out[i]``, shifted at up to 100 MHz
with ``scan_en`` high. The 64 spare flops are among them, four a chain.
``scan_en`` also enables every clock gate, so the whole block shifts. The
chain order is that of the netlist: each chain runs through its flops one
clock leaf at a time. In revision B one chain holds one flop more. In
the functional mode ``scan_en`` must be held low.

In scan shift ``scan_en`` is timed like the other test ports, to every
scan flop's SE pin and every clock gate's test enable, as changing from
the rising edge of ``clk`` (at the mean register arrival) up to 2 ns
after it. Its farthest pin settles 1.15 ns after a change at the
``scan_en`` pin at SS, so a change must reach the pin at least 0.93 ns
before the rising edge at the ``clk`` pin that is to shift or capture
with the new value; within the 2 ns budget 6.7 ns are left at SS (the
flow's timing of the final base, run field-06).

Revision B
----------

Revision B adds a credit reserve and reserved contexts (Tiber-TMU
interface, section Revision B). It is made as two ECOs on the routed base
layout, which add, remove, move and resize cells, and keeps the pins and
their order, outline, macros, grid and clock tree of the base block. The
one new flop joins an existing clock gate's leaf and scan chain. Its
views replace the base block's one for one.

The credit reserve withholds up to 8 credits while more than 240 slots
are in use. The receive parser then reaches the point at which a message
needs more slots than it holds credits while up to 8 slots of the ring
are still free, and sends eager-sized messages as rendezvous messages
sooner than with the base block; with no credit left it waits for the
next return, as with the base block. The parser's count of credits,
the slots in use and the withheld credits always add up to 256, and a
return of 256 still means that the ring is empty. This use of the
rendezvous fallback awaits the approval of the receive parser's owner.

The reserved contexts are enabled by ``reserve_contexts``, bit 1 of the
CONTROL register, which the in-band configuration packet writes as
``hdr_data[17]`` of a configuration header with address 0. It is 0 after
reset, so revision B behaves as the base block until software sets it.
Software sets it in the configuration that follows each reset, before any
operation in contexts 0xFFF0 to 0xFFFF, and every later write to CONTROL
must carry it. The bit needs nothing from the chip. ``hdr_data[17]`` is
read in the base block already, so the list of unread inputs is the
same for both revisions.

Timing of revision B is the base block's except on the paths that the
ECOs touched: its worst setup slack at SS is 99.8 ps against the base's
94.9 ps, and its worst hold at FF 1.6 ps against 0.9 ps (run signoff-17).
The port budgets and the clock figures are those of the base block.
Revision C's worst setup and hold are 99.8 ps and 1.6 ps (run
signoff-17).

Revision C
----------

Revision C makes the credit reserve of revision B switchable (Tiber-TMU
interface, section Revision C). The reserve acts only while
``credit_reserve``, bit 2 of the CONTROL register, is 1. The in-band
configuration packet writes it as ``hdr_data[18]`` of a configuration
header with address 0, in the same beat as ``reserve_contexts``
(``hdr_data[17]``) and age_limit (``hdr_data[23:20]``). The bit is 0 after
reset, so revision C returns credits as the base block does until the
parser sets it, while the reserved contexts act as in revision B once
``reserve_contexts`` is set.

After every reset of the block the receive parser sends one CONTROL
write as its first header, with ``credit_reserve``, ``reserve_contexts``
and age_limit at the values that are to hold. The write needs no credit
and may be sent in the first cycle after the reset ends. Every write
loads every field of CONTROL, so every later write must carry the values
of ``credit_reserve``, ``reserve_contexts`` and age_limit that are to be
kept, a host_request and a write meant to change only the bit among them.
Until its owner approves the reserve, the parser keeps the bit at 0.

The parser may change the bit at any time. A write that clears it
returns every withheld credit in one return, and a write that sets it
takes no credit back (Tiber-TMU interface, section Timing of a write,
gives the edges). From the return of 256 after a reset, the parser's
count of credits, the slots in use and the withheld credits add up to
256, so the parser needs no action of its own at either write. A header
sent beyond the parser's credits can still be rejected just after a
clearing write, because the withheld credits count as taken until their
return.
``hdr_data[18]`` is read in the base block already, so the list of unread
inputs is the same for all three revisions.

Spare cells
-----------

The base holds 64 groups of spare cells for changes after its base
layers are made (Tiber-TMU plan, section Spare cells). They stand on a
lattice of 36 x 24 um over the north area and four down each channel of
the macro band, so that every cell has a group within 30 um. A group is a
scan flop on a free-running branch of the clock tree and 14 gates: three inverters, a
buffer, NAND2 and NOR2 of x1 and x2 drive, NAND3, NOR3, AOI22, OAI22,
AOI21 and OAI21. The gates' inputs are tied low by the group's own tie
cell and their outputs are open, so the gates draw only leakage, and the
flops draw the power of their clock pins. Their
instance names are ``spare_NN_K``, the group ``NN`` and the cell ``K`` in
the order of the group's two rows, the flop being ``spare_NN_0``.

A metal-only change rewires spare cells and adds, removes, moves and
resizes no cell, so the base layers, the fill and the clock tree stay
(``make revc-eco`` is the example). A spare flop keeps its clock and its
place on its scan chain and takes a new data input. A changed net wired
on the lower layers alone is routed again whole; one that reaches higher
keeps its old wire, cut back from the pins that it lost, and gains a
branch from its driver to its new pins. The masks that change are those
of the layers on which wires are cut or added. Revision C uses 13 cells
of three groups and changes M1 to M5 and V1 to V4. For the chip the
views of the block change in timing and netlist only: outline, pins,
obstructions and the grid stay as they are.


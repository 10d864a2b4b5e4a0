revc-eco-01: revision C as a metal-only change
==============================================

``make revc-eco`` on revision B's routed layout (base of run field-05). The stage finds every object by query and
checks each by a truth table over the registers of its fan-in, as the
second step of revision B does.

.. code-block:: text

   eco: credit_reserve in spare group 02, reset from _009334_, write enable _022565_
   eco: reserve gated in spare group 21, 10 loads, the complement's slowest at 138.4 and 150.1 ps
   eco: context bit 10 in spare group 19, header bit 18 from _026416_, HOP_CONFIG from _026279_
   eco: 12 spare cells used, 26 nets to route
   eco_route: 68111 nets held as 1523292 fixed shapes
   splice: routes of 26 nets copied into build/revc/flow/eco_spliced.def
   eco: credit_reserve_switch: 0 cells added, 0 removed, 0 resized, 0 moved, 26 nets rerouted, 0 router violations
   eco: setup 107.8 ps at SS, hold 8.0 ps at FF

Twelve spare cells of three groups are used: in group 02, beside the
age_mask clock gates, the flop (``spare_02_0``) and its next state, an
inverter of the write enable, an AOI22 as the multiplexer, a NAND2 with
the reset and an inverter; in group 21, beside the credit logic, a NAND3
on the reserve complement's own AND3 inputs, a NAND2x2 and a NAND2x1
that give the gated complement to its eight loads, a NOR2 that gives the
gated reserve to its two, and the inverter of the flop's QN; in group 19,
beside the header queue, an AOI21 and an inverter that let context bit
10 take header bit 18 for a configuration operation. The reset is taken
from the leaf of the reset tree whose wires keep to the fewest layers.

The changed nets are routed in a scratch copy of the layout in which every
other net is special and its wires are fixed shapes, on M2 and M3 alone.
The router reports about 88,700 violations left in that copy, among the
fixed shapes themselves, which lose the router's own exceptions when they
are converted; the routes of the 26 changed nets are then copied into the
rewired layout, whose own check (``drt::check_drc`` on the whole block)
finds no violation.

The sign-off command's frozen check against revision B's final layout
(``signoff run signoff/tmu-revc.toml --only frozen``) found every cell,
place, port, pin and the clock tree unchanged, and named the two vias
that left M6 to M7:

.. code-block:: text

   pass base_layers 0 changes
   fail layer/M7: 2 changes: _026279_ (VIA67 gone from 84.304 143.376), eco1_077 (VIA67 gone from 141.968 142.352)
   fail layer/V6: 2 changes: _026279_ (VIA67 gone from 84.304 143.376), eco1_077 (VIA67 gone from 141.968 142.352)

Both nets gained or lost a pin, so their old wires, up to M7, were given
up. M1 to M7 and V1 to V6 change, and the configuration now holds M8, M9
and V7 to V9 unchanged. The change's worst setup slack, 107.8 ps, is on
the changed path into ``free_q``, which had 167.4 ps in revision B.

The change's netlist is proved equal to the synthesis of revision C's
RTL (``make revc-equivalence``). The flop ``spare_02_0`` holds its value
from power-up until a configuration write, so it never settles and the
checker could pair it with ``credit_reserve`` by name alone: without its
name the proof ended with no answer ("no relation between the registers
was found"). The copy that is proved gives the spare flop the register's
name, which the stage writes beside its layout.

The sign-off of revision C is in the record of its sign-off run.

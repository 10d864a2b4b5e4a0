revc-eco-02: revision C with the old wires kept
================================================

Run revc-eco-01 gave up the old wires of every net that gained or lost a
pin and routed the 26 changed nets again whole. Their old wires ran up to
M7, so revision C changed M1 to M7 and V1 to V6. In this run the changed
nets keep their wires. ``make revc-eco`` on revision B's routed layout
(commit 62df4e4, with the base and revision B rebuilt in an empty build
folder) now has four
steps: the rewiring of the spares, unchanged, a cut of the old wires at
the lost pins, the routes of the new nets and of branches to the gained
pins, and the spliced layout's check.

.. code-block:: text

   eco: 12 spare cells used, 26 nets changed
   prune: 4 cut only, 11 given a branch, 11 routed whole, 141 statements removed
   eco_route: 68294 nets held as 1535254 fixed shapes, 22 nets to route, 11 of them branches
   splice: routes of 22 nets copied into build/revc/flow/eco_spliced.def
   eco: credit_reserve_switch: 0 cells added, 0 removed, 0 resized, 0 moved, 26 nets changed, 0 router violations
   eco: setup 106.7 ps at SS, hold 8.0 ps at FF

The cut works on the routing statements of each changed net in the
rewired DEF. It removes, one leaf at a time, the wires and vias that lead
to no kept pin, on the cut layers only, and stops at a via to a layer
that is not cut, which keeps the wire that lands on it. It checks that the
old wiring joined all the old pins, that the kept pins stay joined, that
no shape is left on a lost pin, and that no kept shape lies within the
18 nm spacing of a lost pin.

Cut layers
----------

The first cut, on M1 to M3, was refused:

.. code-block:: text

   prune: _026767_: a kept M2 ( 45333 141057 ) ( 46053 * ) lies 9 nm from the lost pin
   ('u_hdr_ingress.g_op\\[1\\].entry\\[162\\]$_DFF_P_', 'D'), which is now another net's

Net ``_026767_`` gave context bit 10 to the eight header-queue flops,
which now take it from the spare AOI21 of group 19. Its old wire reached
the D pin of one flop on M2, and the M2 and M3 piece that ends there runs
between two vias to M4. One of them holds an M4 wire that leads only to
other lost pins, so the piece cannot be cut without leaving that wire
afloat. A run with the M1 to M3 cut, made before this check was added,
found the same place as four M2 spacing markers between ``_026767_`` and
the new net ``eco3_header_context10``. With M4 cut as well the cut
passes and the spliced layout has no router violation. The statements
removed or shortened are 32 on M2, 26 on M3 and 4 on M4, with 32 V1, 35
V2 and 12 V3 vias.

The cut also refused a pins file in which the driver of ``_026767_`` was
moved 5 um away ("the old wiring does not join its old pins"), so both of
its checks on the wiring have been seen failing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - revc-eco-01
     - revc-eco-02
   * - Nets routed
     - 26 whole
     - 11 whole, 11 branches
   * - Routed wire, vias
     - 566 um, 651
     - 403 um, 370
   * - Masks that change
     - M1 to M7, V1 to V6
     - M1 to M4, V1 to V3
   * - Worst setup at SS, hold at FF
     - 107.8 ps, 8.0 ps
     - 106.7 ps, 8.0 ps

The sign-off command's frozen check against revision B's final layout
(``signoff run --only frozen``), run once with every layer listed, found
M1 to M4 and V1 to V3 changed and the rest unchanged:

.. code-block:: text

   fail layer/M4: 3 changes: _026767_ (VIA34 gone from 45.333 142.716), eco1_077 (VIA34 gone from
   141.021 146.892), eco1_084 (VIA34 gone from 146.565 141.9)
   pass layer/M5: 0 changes
   fail layer/V3: 3 changes: (the same three vias)
   pass layer/V4: 0 changes

``signoff/tmu-revc.toml`` now lists M5 to M9 and V4 to V9 as frozen. With
that list, ``--only frozen,routing,antenna`` passed frozen (17 of 17) and
routing (6 of 6, no open or short).

What stays
----------

The cut keeps old wire that now leads only to the driver. The router's
wiring check (``check_wiring``) finds 48 dead ends on three nets: the M4
and M5 wire of ``_026767_`` and the M4 to M7 wires of ``eco1_077`` and
``eco1_084``, two inputs of the reserve's AND3. The layout's check warns
that a sign-off can fail dead ends. The sign-off's routing check counts
opens and shorts, and found neither. The dead ends are in the extracted
parasitics, so the 1.1 ps lower setup slack includes their load.

The whole sign-off of revision C on this layout is in the record of its
sign-off run.

eco-02: the reserved contexts on the first ECO
==============================================

Same run as eco-01; this stage (``flow/eco_reserved_contexts.tcl``) starts
from eco-01's routed database and makes patch 02's change. Every internal
net that it uses is found by a query that the script states and checks by
a truth table over the registers of its fan-in, built from the cells'
Liberty functions; the stage stops if the netlist has another shape.

- The configuration flop ``u_match_engine.reserve_contexts`` is an SDFHx1
  scan flop on the clock gate of the ``age_mask`` registers, whose enable
  the script proves to be the configuration write. Its next state is the
  issue register's context bit 9 held by that gate, cleared by the
  engine's reset. It is linked into chain 4 between ``age_mask[1]`` and
  its old successor, so that chain grows to 1,002 flops.
- Context bit 9 of a configuration operation in the eight header queue
  entries takes header bit 17.
- ``list_free_any`` is found as the one net over the list's valid flags
  that computes it, and is gated where it reaches the store decision.
- The next states of ``winner_hit``, ``best_valid`` and ``late_valid``,
  which are clocked every cycle, are gated by the reserved search.

.. code-block:: text

   eco: reserve_contexts in chain 4, 16021 scan flops chained
   eco: global route, setup 34.2 ps at SS, hold 8.4 ps at FF
   eco: reserved_contexts: 13 cells added, 0 removed, 0 resized, 0 moved, 41 nets rerouted, 0 router violations
   eco: setup 47.5 ps at SS before, 47.5 after; hold 8.7 ps at FF before, 8.7 after

The final netlist is proved equal to the RTL of step 2 (base, patch 01 and
patch 02) in the same two proofs as eco-01, and both pass. The clock tree
keeps its cells and places and gains the one sink.

.. list-table::
   :header-rows: 1

   * - Figure
     - After eco-01
     - After eco-02
     - Both ECOs (goal)
   * - Cells added
     - 123
     - 13
     - 136 (at most 400)
   * - Cells moved
     - 0
     - 0
     - 0 (at most 1,000)
   * - Cells removed
     - 23
     - 0
     - 23
   * - Nets rerouted
     - 213
     - 41
     - 254
   * - Setup at SS, hold at FF (stage's extraction)
     - 47.5 ps, 8.7 ps
     - 47.5 ps, 8.7 ps
     -

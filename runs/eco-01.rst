eco-01: the credit reserve on the routed base
==============================================

Run of ``make signoff-revb`` on a clean checkout of commit 8f2ab71, whose
base layout is that of signoff-06. The stage (``flow/eco.tcl`` with
``flow/eco_credit_reserve.tcl``) reads the routed base and its extracted
wires, takes the fill out, and makes the change of patch 01 at the ring
manager's registers.

The RTL change alters the next state of ``head_previous_q``, which becomes
the credit pointer, of ``free_q``, ``crd_count_q`` and ``crd_valid_q``
through the count that the head returns, and of ``ring_stalled_q``. In the
flat netlist only register names survive, so the stage works on them:

- The added logic (eco/01_credit_reserve_logic.sv) is synthesised alone
  against the register outputs, 123 cells, and its ports are tied to the
  QN nets of ``tail_q``, ``head_q``, ``head_previous_q``, ``free_q`` and
  ``reset_manager``.
- ``head_previous_q`` takes the new pointer as its next state. The 17
  loads of its outputs, which form the base's ``head_q - head_previous_q``,
  are moved to a view of the pointer chosen so that this difference is the
  revision B return; its scan links stay where they are.
- ``ring_stalled_q`` takes the head's unmatched flag AND ``free_q < 4``.
  The flag is found as the one input of the register's D gate whose
  fan-in holds the used and claimed flags; the other inputs, the old
  occupancy compare, read only the head and the tail.
- The gates that fed only the old next states, 23, are removed.

.. code-block:: text

   eco: head unmatched flag from AO32x1_ASAP7_75t_L ahead of ring_stalled_q
   eco: 17 loads of the credit pointer moved to its view
   eco: 23 gates of the old next states removed
   eco: global route, setup 27.5 ps at SS, hold 8.4 ps at FF
   eco: credit_reserve: 123 cells added, 23 removed, 0 resized, 0 moved, 213 nets rerouted, 0 router violations
   eco: setup 81.3 ps at SS before, 47.5 after; hold 8.7 ps at FF before, 8.7 after

Added cells are placed at the centre of their connections and legalised
with every start cell locked, so no start cell moved. The global-route
estimate stayed above the setup margin, so no repair ran. The longest new
path runs from ``head_q`` through the added logic into the base's return
adder and ``free_q`` (47.5 ps at SS on the stage's own extraction).

The final netlist is proved equal to the RTL of step 1 (base and patch 01)
in two proofs: the RTL against its own synthesis, and that netlist against
the ECO's with registers free; both pass (excerpts in the tool folder's
log of the revision B proofs). A single proof against the RTL with the
synthesis' hints ended with no answer after 18 minutes, its hints having
run out of budget, because they describe a netlist synthesised from other
RTL than the ECO netlist's base. Before the proofs, a
co-simulation of the ECO netlist and the step 1 RTL under the base bench's
twelve runs found no cycle in which their outputs differ, including the
runs in which the reserve withheld credits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (signoff-06)
     - After eco-01
   * - Cells added, removed, moved
     -
     - 123, 23, 0
   * - Nets rerouted
     -
     - 213
   * - Setup at SS, hold at FF (stage's extraction)
     - 81.3 ps, 8.7 ps
     - 47.5 ps, 8.7 ps
   * - Router violations
     - 0
     - 0

signoff-15: the three revisions on the new layouts, first try
=============================================================

``make signoff-base``, ``make signoff-revb`` and ``make signoff-revc``
with ``--record`` were started side by side on commit be1c747, on the
layouts of runs field-06 and revc-eco-03, while CI ran on a clean clone.
The run is not counted: it found two faults of the ECO stages, and the
base lane was lost.

The base lane's sign-off command was killed by the out-of-memory handler
after its LVS check, with three lanes and CI on the machine (the
command's own process held 8.7 GB); its own checks then failed for want
of the command's timing folder. At most two lanes run at once from here
on, as ``make signoff`` runs them.

Revisions B and C failed the same three checks, and revision C one more:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail registers: 4 of 16048 registers' next states differ from the synthesised netlist:
         u_match_engine.decision_completion_valid, u_match_engine.decision_count_host,
         u_match_engine.decision_late, u_match_engine.mode[0]
   FAIL  rtl          5 of 6 items passed (the same four registers)
   FAIL  gatesim      22 of 24 items passed
         fail final/test=reserved_context: BENCH FAIL no drain within 50000 cycles at a full bin in a
         reserved context after the reset
   FAIL  electrical   11 of 13 items passed (revision C)
         fail slew/func/SS: 5 pins over; worst spare_22_5/A 0.4094 ns (at most 0.32)
   SIGNOFF FAIL tmu-revc (not signed off): 25 passed; failed: gatesim, equiv, rtl, electrical

The four registers are those of the store decision that read the list's
fullness. On the new base, synthesis fed the free flags of entries 0 to 3
and 4 to 7 into an OR4 of the store decision as well as into
``list_free_any``, and the reserved-context ECO gated ``list_free_any``
alone; its own proof of the step had ended INCONCLUSIVE in the same lane.
The slew is that of revision C's ``credit_reserve`` flop, an x1 output
driving the reserve's gate 110 um away. Both are mended in commit
de03098 (runs field-06 and revc-eco-03), and both changes are proved
equivalent.

Every other check of revisions B and C passed, among them frozen, DRC,
LVS, routing, timing in both modes at every corner, IR, mutants and
coverage. The sign-off command gave revision C's hold at FF as 1.6 ps and
its setup at SS as 73.7 ps on that layout.

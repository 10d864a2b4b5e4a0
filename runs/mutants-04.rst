mutants-04: a test for revision B's list-winner gate
====================================================

Revision B keeps a list entry from being a candidate for an operation in a
reserved context by one gate in the match list,
``winner_hit <= active_q && hit && !search_reserved``. While
``reserve_contexts`` is 1 no entry in a reserved context goes to the list,
so the gate decides an outcome only for an entry that went there while the
bit was 0. Before this change the one stretch of ``test=reserved_context``
that stores such entries (``reserved_loose``) judged only that nothing
hung, since the specification leaves the order open after such a write.
A block without the gate therefore passed every run.

The test
--------

``test=reserved_context`` now ends with ``reserved_list_entry``. From an
empty block with the bit at 0, two messages fill UMQ bin 41 of context
0xFFF3 and a third of the same bin goes to the list, and likewise two
exact receives fill PRQ bin 42 of context 0xFFF2 and a third goes to the
list. A reserved-kind header and a reserved-opcode command show that all
six have taken effect. The bit is then set, and a reserved-kind header
shows the write in effect before the host posts. An exact receive with the
key of the listed message and a header with the key of the listed receive
follow, and two more fences show that both have taken effect. Each finds a
free way in its own bin, so neither may complete: the run fails if either
listed entry has a completion at that point. Nothing else is judged
before host mode empties the block, so no order that the specification
leaves open is checked. The section runs in the bench of revision C as
well, since the patches stack.

Runs of ``test=reserved_context`` with the bench built by the simulator
alone, outside the sign-off command:

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - Revision B RTL and bench
     - BENCH PASS
   * - Revision B with the gate removed by hand
       (``winner_hit <= active_q && hit``)
     - BENCH FAIL at cycle 11,878: an exact receive in a reserved context
       took a message from the list
   * - The same, with that check switched off in a copy of the bench
     - BENCH FAIL at cycle 11,878: a header in a reserved context took a
       receive from the list

Sign-off run
------------

``signoff run signoff/tmu-revb.toml --only lock,design,bench,coverage,mutants``
on the new bench (folder ``build/signoff-revb-bench-c``, 21 minutes on four
cores):

.. list-table::
   :header-rows: 1

   * - Check
     - mutants-03
     - This run
   * - bench
     - 15 of 15
     - 15 of 15
   * - coverage, lines
     - 99.83%
     - 99.83% (1,166 of 1,168)
   * - coverage, branches
     - 99.34%
     - 99.34% (452 of 455)
   * - mutants, all
     - 27 of 30
     - 27 of 30, one proved equivalent
   * - mutants, control
     - 19 of 20
     - 19 of 20, one proved equivalent

The survivors are 1, 14, 22 and 98, as in run mutants-03. The draw does
not take the gate's line (``tmu_match_list.sv``, the register
``winner_hit``), so the sign-off command neither catches nor leaves the
gate's mutant. Its neighbour 96, ``search_reserved`` inverted where it is
defined, was caught by ``test=host_list`` before and still is, because it
reserves every other context. The gate's mutant is caught only by the new
section, as the hand-made runs above show.

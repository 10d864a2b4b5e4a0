mutants-03: revision B's control survivor 92 and a test for it
==============================================================

Revision B's mutant draw (runs signoff-revb-01 and signoff-release-01,
the same draw in both) leaves two survivors in the control set:

- 98: bit 0 of a constant inverted at ``end else if (take_final)`` in the
  match engine's ``next_issue``. It is the base draw's survivor 96 at its
  revision B line, analysed in run mutants-01.
- 92: ``finder_found`` stuck at 0 in the register ``sweep_done`` of the
  match engine, which becomes ``sweep_done <= sweep_ready && !take_any``.
  The base block has the same line, but the base draw does not take it.

Survivor 92 is not harmless. ``sweep_done`` asks for the final operation
of a wildcard receive's sweep, and the final operation goes ahead of a
sweep step in issue. With the mutant, any cycle in which the finder is
ready and has found a bin but nothing issues marks the sweep done, and the
next open slot issues the final operation with bins still to visit: the
receive then takes the oldest match among the bins visited so far, not
the oldest of all. Sweep steps and headers issue two edges apart and the
finder is ready again exactly at the next open slot, so this needs issue
to stop for another reason. The completion queue stops it: with fewer
than ten entries free it takes no operation until the host has taken
completions. No bench run held completions during a sweep.

The test
--------

``test=wildcard`` now ends with a section that does this
(``sweep_under_completion_hold`` in the testbench). From an empty block
it stores the oldest message for source 5 in bin 250, messages of
another source in every third bin from 6 to 243, and a younger message
for source 5 in bin 2, and posts twelve exact receives in a second
context. The host then holds completions, a receive for source 5 with
any tag is posted, and twelve headers that match the exact receives
follow. Their completions fill the queue while the receive sweeps, so
issue stops with the finder ready; after 400 cycles the host takes
completions again. The receive must take the message in bin 250.

Runs, each built with Verilator 5.046 as the bench's own make target
builds it, on the RTL and bench of commit 2210cb2:

.. list-table::
   :header-rows: 1

   * - Design
     - ``test=wildcard``
   * - Base RTL
     - BENCH PASS, 19,332 cycles (18,387 before the section)
   * - Base RTL with mutant 92 written in by hand
     - BENCH FAIL at cycle 19,001: the receive took the message of
       length 1 in bin 2 where the model expects the one of length 0
       in bin 250
   * - Revision B RTL and bench (both patches applied)
     - BENCH PASS, 19,332 cycles
   * - Revision B with mutant 92 written in by hand
     - BENCH FAIL at cycle 19,001, the same completion

The other eleven base runs and revision B's ``test=reserve`` and
``test=reserved_context`` were run once more on the same build and pass.

The sign-off command's mutant check was then run on the new bench, on a
clean clone of commit 2210cb2:

- ``.ci/run`` with an empty HOME (13 of 13 steps passed in 1,114 s): its
  ``signoff-bench`` step gives the base draw 27 of 30 and 19 of 20 in
  control, as before, since the base draw does not take line 932; the
  survivors are still 1, 14, 22 and 96.
- ``make revb-bench`` after it (lock, design, bench, coverage, mutants on
  revision B; 8 minutes): bench 15 of 15, coverage 99.83% of lines and
  99.34% of branches, mutants 27 of 30 and 19 of 20 in control (was 18).
  92 is caught; the survivors are 1, 14, 22 and 98.

The whole and release runs of both configurations (signoff-06,
signoff-revb-01, signoff-release-01) ran the bench before this section.

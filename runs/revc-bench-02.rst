revc-bench-02: a header without credits at a clearing write
============================================================

A review of the section Revision C of the Tiber-TMU interface found that
it counted the free slots of protocol error code 1 as ``256 - U`` while
``credit_reserve`` is 0. The block counts ``256 - U - W`` whatever the bit,
and a clearing write sets ``W`` to 0 only at its clearing return, two edges
after the write takes effect at edge ``e``. With 8 credits withheld, a
header taken from the port at ``e + 1`` therefore still finds them taken.
The RTL is final, so the specification now states the block's count and
names ``e + 1`` as the one edge at which the bit is 0 and the withheld
credits still count as taken. The other six findings of the review were
fixed in the specification and the integration guide alone (Tiber-TMU
design review, section Revision C).

Testbench
---------

The bench judged a header sent beyond the parser's credits from the
credits that the parser held when it offered the header. The
specification counts the free slots when the block takes the header from
its port, one edge after the transfer in an idle block, after the returns
at the transfer edge and at the take edge. The bench now adds these
returns to the parser's credits, from the releases and headers that it
has seen. A header judged on such a return must be taken at the edge after
its transfer, and a header whose outcome depends on a value of
``credit_reserve`` that the bench cannot yet know fails the run. In the
directed sections a write sent to an idle block acts from exactly five
edges after its transfer, where elsewhere the bench accepts either value
up to the completion of a later header. The reference model needed no
change, because its ring-head cause already takes the parser's credits,
``256 - U - W``, as the free count.

``test=credit_reserve`` now ends with ``credit_clear_header``, run twice
from an empty ring. Twelve matched one-slot messages head a full ring
with their delivery held, and eight are delivered one at a time, leaving
``U = 248``, ``W = 8`` and ``P = 0``. A clearing write is sent, and a 4-slot
eager header follows it without credits, transferred at ``e`` in the
first run and at ``e + 1`` in the second (``e`` is three edges after the
write's transfer). The section checks that the header was transferred and
taken at the planned edges, that the 8 credits came back in one return
five edges after the write, and that the header taken at ``e + 1`` got
protocol error code 1 while the one taken at ``e + 2`` was stored with its
4 slots in use.

The wrong design was a copy of the revision C sources in ``/tmp`` in
which the ring manager's free count adds the slots of the last advance
while the bit is 0 (``free_slots = free_q + (credit_reserve ? 9'd0 :
passed)``), which frees the withheld credits as soon as the write takes
effect. Runs of ``test=credit_reserve`` with the bench built by the
simulator alone, outside the sign-off command:

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - Revision C sources
     - BENCH PASS, 17,279 cycles (14,985 before the new section)
   * - The wrong design
     - BENCH FAIL at cycle 15,618: header taken at e + 1: 0 no-slot
       errors, 248 slots in use, expected 1 and 248

Every earlier section of the run passed on the wrong design, and the
other runs of the list were not tried on it. The copy was deleted after
the run.

Sign-off runs
-------------

``make revc-ci`` (folder ``build/signoff-revc-ci``) passed lock, design and
bench, 15 of 15, in 7 minutes.

``signoff run signoff/tmu-revc.toml --only lock,design,bench,coverage,mutants``
(folder ``build/signoff-revc-bench-2``, 25 minutes pinned to four cores):

.. list-table::
   :header-rows: 1

   * - Check
     - revc-bench-01
     - This run
   * - bench
     - 15 of 15
     - 15 of 15
   * - coverage, lines
     - 99.83% (1,172 of 1,174)
     - 99.83% (1,172 of 1,174)
   * - coverage, branches
     - 99.35% (455 of 458)
     - 99.35% (455 of 458)
   * - mutants, all
     - 27 of 30, one proved equivalent
     - 27 of 30, one proved equivalent
   * - mutants, control
     - 19 of 20, one proved equivalent
     - 19 of 20, one proved equivalent

The draw is that of revc-bench-01. Mutant 25, the new flop's loaded value
stuck at 0, is still caught by ``test=credit_reserve``, and the survivors
are again 1, 14, 22 and 98, none in the logic of revision C. Coverage is
unchanged. No mutant of the draw touches the free count, which only the
new section checks at ``e + 1`` and ``e + 2``.

Not checked
-----------

The edge of a write is checked exactly only on an idle block. No run
writes the bit in host mode or during a sweep, where the review found the
two timing faults of the specification. The ring-head cause has the same
window at ``e + 1`` as code 1, but its 16-cycle filter hides it and no
run checks it. The bench judges a header beyond the credits only where it
is taken at the edge after its transfer, and fails otherwise. Gate-level
simulation, the layout and its proofs are outside these runs.

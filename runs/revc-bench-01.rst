revc-bench-01: the bench of revision C and its sign-off run
===========================================================

Revision C gates revision B's credit reserve with CONTROL bit 2,
``credit_reserve`` (Tiber-TMU interface, section Revision C). Its bench
is revision B's with the bit in the reference model and in the check of
every credit return, and ``test=reserve`` replaced in the run list by
``test=credit_reserve``, which runs the sections of ``test=reserve`` with
the bit set and adds the sections below. The run list stays at twelve.

The edge at which a CONTROL write takes effect is not seen at the ports.
The bench takes the earliest edge from the specification (the return five
edges after the write's transfer is the first that may follow it) and the
latest from the completion of any later header. In between, a return that
only one value of the bit gives settles the value, and a return that
neither gives fails. After every drain the value that the returns showed
must equal the model's, which keeps the bit from each CONTROL write in
header order. The directed sections check exact edges on an idle block,
where the window is a single edge.

Directed sections
-----------------

Each section was run once on a wrong design, built by hand from a copy of
the revision C sources with ``test=credit_reserve`` cut down to that
section where an earlier section would fail first.

.. list-table::
   :header-rows: 1

   * - Section
     - Checks
     - Wrong design
     - Seen
   * - ``credit_off``
     - from reset the bit is 0: eight one-slot advances from 250 slots in
       use each return their slot at once; then, with
       ``reserve_contexts`` set, the third message of a bin in 0xFFF1
       starts host mode
     - the ring manager ignores the bit (revision B's reserve)
     - FAIL at cycle 556: no return of a slot passed at 249 slots in use
       with the bit at 0
   * - ``credit_clear``
     - 8 credits withheld at 248 slots in use; the clearing write returns
       all 8 in one return exactly five edges after its transfer; the
       next advance returns its slot; the setting write moves no credit
       and the reserve rebuilds from the next advance
     - the bit reaches the ring manager one edge late
     - FAIL at cycle 638: the return of 8 came at edge 638, expected 637
       for the write at 632
   * - ``credit_near_threshold``
     - ten writes, clearing and setting in turn, transferred two edges
       before to two edges after the limit for a one-slot return at 253
       to 243 slots in use; the withheld count after each return must
       follow the value that the specification gives for that edge, and
       both outcomes must occur for each direction
     - the same late design, with the section alone
     - FAIL at cycle 654: a clearing write at 649 and a return at 654
       left 2 withheld, expected 0
   * - ``credit_reset``, first part
     - a reset with the bit set and credits withheld; after it, with no
       write, four advances above 240 each return their slot
     - the bit's flop without its reset
     - FAIL at cycle 1,088: a slot passed at 245 slots in use was not
       returned
   * - ``credit_reset``, second part
     - CONTROL written with the bit set in the first cycle after a reset;
       four advances above 240 then withhold 1 to 4 credits
     - the bit's flop held clear for eight cycles after the reset
     - FAIL at cycle 22,157: 0 withheld at 245 slots in use, expected 1
   * - every run, drain check
     - the bit as the returns showed it equals the model's
     - the model ignores bit 2 of CONTROL writes
     - FAIL at cycle 3,266: the returns show 1, the model 0
   * - ``test=reserve`` sections
     - revision B's reserve, with the bit set first
     - header ingress does not pass ``hdr_data[18]`` as context bit 10
     - FAIL at cycle 3,694: a return of 4 at 249 slots in use where the
       bit, set and shown in effect, withholds them

On the revision C sources all twelve runs pass, ``test=credit_reserve`` in
14,985 cycles.

Sign-off run
------------

``signoff run signoff/tmu-revc.toml --only lock,design,bench,coverage,mutants``
(folder ``build/signoff-revc-bench``, 26 minutes on four cores):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision B (mutants-04)
     - Revision C
   * - bench
     - 15 of 15
     - 15 of 15
   * - coverage, lines
     - 99.83% (1,166 of 1,168)
     - 99.83% (1,172 of 1,174)
   * - coverage, branches
     - 99.34% (452 of 455)
     - 99.35% (455 of 458)
   * - mutants, all
     - 27 of 30
     - 27 of 30, one proved equivalent
   * - mutants, control
     - 19 of 20
     - 19 of 20, one proved equivalent

The draw is revision B's but for one mutant: number 25 is now the new
flop's loaded value stuck at 0 (``credit_reserve <= issue.key.context_id[10]``),
caught by ``test=credit_reserve``, and revision B's 30 falls out. The
survivors are 1, 14, 22 and 98, the same as in revision B and analysed in
runs mutants-01 and mutants-03. None is in the logic of revision C.

A comment and a blank line of the bench patch changed after this run.
``make revc-ci`` on the final sources (folder ``build/signoff-revc-ci``)
passed lock, design and bench, 15 of 15.

Not checked
-----------

The bench checks the edge of a write exactly only on an idle block. With
commands waiting, in host mode or during a sweep it accepts either value
in the window above. No run writes the bit while random traffic fills the
ring, and gate-level simulation, the layout and its proofs are outside
these runs.

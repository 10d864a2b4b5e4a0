revc-bench-03: credit_reserve under random traffic, in host mode and behind a sweep step
========================================================================================

A write of ``credit_reserve`` takes effect at edge ``e``, one edge after
the configuration header issues, and the clearing return follows at
``e + 2`` (Tiber-TMU interface, section Revision C, Timing of a write).
The edge ``e`` is not seen at the ports. Runs revc-bench-01 and
revc-bench-02 checked it exactly only for a write sent to an idle block,
and ``test=random`` never wrote the bit. This run adds the bit to the
random run and three directed sections to ``test=credit_reserve``. The
RTL patch is unchanged, and so is the run list of
``designs/tmu-revc.json``.

Random traffic
--------------

``test=random`` sets the bit ahead of its first round and then turns it
over at random cycles while its queues are full and while they empty. Each
write goes to the front of the header stream and carries age_limit and
``reserve_contexts`` as the run has them. A write is sent in a cycle with
a chance of 1 in 1,000, 8 in 1,000 with more than 232 slots in use, and
40 in 1,000 with credits withheld and the bit set. The returns are judged
by the credit check of every run. A write may act from the return five
edges after its transfer, and must act by the completion of a later
header. In between, a return that neither value gives fails, and a
return that only one value gives fixes the value from then on. The check
also holds ``P + U + W = 256`` at every edge and ends each run with 256
credits back. The parser keeps to its credits in this run, so any
protocol error code 1 fails the run in the reference model.

.. list-table::
   :header-rows: 1

   * - Run
     - Writes
     - Written above 240 in use
     - Advances above 240
     - Clearing returns above 240
     - Most withheld
   * - ``test=random +seed=1``
     - 83
     - 76
     - 19
     - 3
     - 8
   * - ``test=random +seed=2``
     - 87
     - 76
     - 5
     - 1
     - 8

A clearing return above 240 slots in use is one that only the bit at 0
gives. Most of the time above 240 ends in host mode by the ring head, so
few advances are made there.

Directed sections
-----------------

``credit_held_write`` holds a clearing write in the header queue, once
while host mode drains and flushes and once after a refused resume. Nine
one-slot messages and an unmatched blocker head the ring, and matched
messages behind them fill it to 252 slots in use. Receives for the heads
withhold 1 credit for an idle pair, and then 8 at 243 slots in use. The
pair is a reserved-kind header (error code 3) and the clearing write right
behind it. When the hold ends both issue two edges apart, so the clearing
return must keep the distance from the header's error completion that
the same pair gives on the idle block, where the write takes effect one
edge after it issues. The blocker's spill is left undelivered, so that no
advance meets the clearing return. The section checks a single return of
the 8 credits at that edge, no other return, and 256 credits with one
release after the drain. Host mode is entered by a host_request write
ahead of the pair, and the host answers 40 cycles after it notices host
mode (first case) or after the refusal (second case).

``credit_sweep_write`` builds 8 withheld credits at 248 slots in use
behind twelve matched one-slot messages whose delivery is held, and posts
a wildcard receive whose only match lies in bin 250, so that its sweep
steps through the 61 stored bins first. A clearing write follows. Then a
setting write and one more delivery withhold 1 credit, and a second
clearing write is transferred an odd number of edges after the first.
Sweep steps issue every other edge, so exactly one of the two writes has
a step issued one edge after its transfer. The clearing returns must come
five and six edges after the transfers, in either order, and the sweep
must still be running at the second one.

On the revision C sources ``test=credit_reserve`` passes in 20,335 cycles
(17,279 before). Both held writes return at the edge of the error
completion ahead of them, as on the idle block, and the writes behind the
sweep return 5 and 6 edges after their transfers::

  CREDIT held clearing writes 0 and 0 edges from the error completion ahead, behind a sweep 0 and 1 edges late

Wrong designs
-------------

Each wrong design was a copy of the revision C sources in ``/tmp``, run
with the bench built by the simulator alone, outside the sign-off command.
Where an earlier section failed first, ``test=credit_reserve`` was cut down
to the three new sections in a copy of the bench.

.. list-table::
   :header-rows: 1

   * - Design
     - ``test=credit_reserve``
     - ``test=random`` seeds 1 and 2
   * - Revision C sources
     - BENCH PASS
     - BENCH PASS, BENCH PASS
   * - The bit's flop loads one edge late
     - FAIL at 10,487 in ``credit_clear``; cut down, FAIL at 2,589 behind
       the sweep: returns 6 and 7 edges after the writes
     - PASS, PASS
   * - A write issued in host mode does not load the bit
     - FAIL at 20,101: held in host mode, 8 credits still withheld
     - PASS, PASS
   * - A write issued in host mode acts one edge late
     - FAIL at 18,125: held in host mode, 1 edge from the error
       completion, 0 on the idle block
     - PASS, PASS
   * - A write issued right after an accepted resume acts one edge late
     - cut down, FAIL at 1,846: held after a refusal, 1 edge from the
       error completion, 0 on the idle block
     - not run
   * - Headers yield the issue slot to sweep steps
     - FAIL at 19,746: no clearing return behind the sweep
     - PASS, PASS
   * - A clearing write returns the withheld credits with the next advance
     - FAIL at 10,582 in ``credit_clear``; cut down, FAIL at 2,701: the
       idle pair leaves 1 credit withheld
     - PASS, PASS
   * - The bit ignored by the ring manager (revision B's reserve)
     - FAIL at 556 in ``credit_off``
     - PASS; FAIL at 11,735: no return of a slot passed at 254 in use
       with the bit shown at 0
   * - The clearing return drops the withheld credits
     - FAIL at 10,582 in ``credit_clear``
     - FAIL at 5,741: return of 4 with 4 withheld at 248 in use, expected
       0; FAIL at 1,576: return of 11, expected 6

The held sections compare with an idle pair, so a design whose every
write acts late passes them. ``credit_clear`` and the sweep section catch
it. The random run cannot tell a late write, or withheld credits held
until the next advance, from a write that takes effect later in its
window, which the specification allows.

Sign-off runs
-------------

``make revc-ci`` (folder ``build/signoff-revc-ci``) passed lock, design
and bench, 15 of 15, the bench check in 175 s with its build. ``make
revb-ci`` passed lock, design and bench, 15 of 15, on revision B's
unchanged patches.

``make revc-bench`` (folder ``build/signoff-revc-bench``):

.. list-table::
   :header-rows: 1

   * - Check
     - revc-bench-02
     - This run
   * - bench
     - 15 of 15
     - 15 of 15
   * - coverage, lines
     - 99.83% (1,172 of 1,174)
     - 99.83% (1,172 of 1,174)
   * - coverage, branches
     - 99.34% (455 of 458)
     - 99.34% (455 of 458)
   * - mutants, all
     - 27 of 30, one proved equivalent
     - 27 of 30, one proved equivalent
   * - mutants, control
     - 19 of 20, one proved equivalent
     - 19 of 20, one proved equivalent

The draw and its survivors (1, 14, 22 and 98) are those of revc-bench-02,
and coverage is unchanged. Mutant 25, the new flop's loaded value stuck
at 0, is now caught by ``test=random +seed=2`` in the mutant table. The
twelve runs take 32 s together on one core, as before
(``test=credit_reserve`` 3.7 s, ``test=random`` 3.8 s and 3.2 s).

Not checked
-----------

The random run bounds a write's edge by its window alone and sends no
header beyond the parser's credits, so code 1 at ``e + 1`` is checked only
by ``credit_clear_header``. The held sections rest on the two headers of
the pair issuing two edges apart when the hold ends, and the sweep
section on a steady step every other edge. Neither section checks the
edge of a setting write, and the ring-head cause of host mode is not
checked at ``e + 1``.

Two seeds of ``test=random`` outside the run list fail in the reference
model, where the bench before this run passed them. Seeds 1, 2, 3, 5, 6
and 7 pass.

- Seed 4 fails the flush-order check (``flush part 0 after part 1`` at
  cycle 9,855). After an accepted resume the held headers issue ahead of
  a host_request write, and a receive posted after the resume is returned
  in host mode. The model lets the flush take a stored message ahead of a
  receive that it also holds as stored, and so reads that return as a
  flushed receive.
- Seed 8 fails at cycle 10,496. A header that matches a sweeping
  wildcard receive fails to be stored, is spilled with age 0 as the first
  completion of host mode, and the wildcard is returned with age 0. The
  model expects the wildcard to match a message stored before it.

In both cases a probe of the issue slot and the host-mode causes in a
copy of the sources showed the order that the specification gives (Host
mode). Neither failure is in a credit return, and the model is not
changed in this run.

Gate-level simulation, the layout and its proofs are outside these runs.

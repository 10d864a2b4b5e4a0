mutants-02: exact drain, payload path model and flush pace
==========================================================

Run mutants-01 left 25 of the 30 mutants drawn over all modules caught,
one short of the 26 asked. Two of its five survivors change what the
ports show, in behaviour that the interface specification had left open:
mutant 0 slows the host-mode flush, and mutant 15 changes ``dlv_data``
while ``dlv_valid`` is low. The design has both in a fixed form, so the
specification now states them (sections Host mode and Delivery), and the
bench checks them in every run. The end-of-run check, which took 700
idle cycles at the ports to mean that the block had finished, was
replaced by an exact drain condition. The RTL and the mutant draw were
not changed.

.. list-table::
   :header-rows: 1

   * - Runs
     - Added
     - Mutants caught
   * - every run
     - a cycle model of the payload path (port registers, ring writer,
       ring banks, filled flags and delivery), stepped one cycle behind
       the ports on what they show. ``dlv_valid``, ``dlv_data`` and
       ``dlv_last`` must agree with it in every cycle, valid or not
     - 15
   * - every run with a flush
     - the pace of consecutive flushed completions while ``cpl_ready``
       is high and at most four deliveries are owed: two cycles within
       a part of the flush, four between parts, five from the posted
       receives to the list, and parts never in reverse order
     - 0
   * - every drain
     - the exact drain condition below, with a bound of 50,000 cycles
     -

The payload path model needs no signal from inside the block. It learns
from ``hdr_ready`` one cycle later when the header queue has handed a
header on to the ring writer, and it predicts ``pld_ready`` and
``dlv_valid``, which must match. What no reset
clears (the SRAM rows, the bank outputs and the read pointer of
delivery) is known to the model only once the run has written or read
it after the last reset, so those cycles go unchecked. The 12 runs check
``dlv_data`` in 92,734 cycles with ``dlv_valid`` low, and the flush pace
at 1,109 pairs of completions. Under mutant 15 every run fails, in the
mutant check first ``test=host_list``::

   BENCH FAIL dlv_data with dlv_valid 0: expected 0000...656847372466ff126c993da887, seen ffff...

and under mutant 0 nine of the 12 runs fail, the first one so::

   BENCH FAIL flushed completion of part 0 4 cycles after one of part 0, expected 2 (test host_list, cycle 173, time 184057)

The drain
---------

A drain now waits until every accepted header, command and payload beat
is accounted for: all stimulus accepted, every owed delivery ended,
every credit back, and the reference model able to explain every
accepted operation with nothing owed. A stored receive or message, a
configuration write, a wildcard sweep and a flush of empty stores show
nothing at the ports, so a completion is taken to show that its own
stream (headers or commands) has taken effect up to that operation.
Where a stream has operations that no completion covers, the drain sends
a reserved header or a reserved-opcode command behind them and waits for
its error completion. A command waits for a sweep to end, and both
streams wait for a flush, so no sweep or flush can be running once both
are covered. These completions are counted apart from the tests' own
errors, and the runs send 4 to 46 of them. The longest drain took 4,906 cycles, in
``test=workload``.

``make bench-drain-bad`` (in ``tb/bench.mk``) builds the bench with
``tests/cases/bench_drain_bad.sv``, whose host stops taking deliveries
at cycle 300, runs ``test=ordering``, and passes only if the run ends in
the drain's watchdog. It does::

   BENCH FAIL no drain within 50000 cycles at ways after the list: 2 deliveries owed (test ordering, cycle 50299, time 53669033)

The runs are shorter without the idle waits, and the operations that
the drains' fences add change the later traffic of three runs slightly
(``config``, ``host_age`` and ``reset``). Every run still reaches the
host-mode entries and error codes that it asks for.

Results
-------

The run of the mutant check on the new bench (437 s, 6 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - mutants-01
     - mutants-02
   * - Caught over all modules
     - 25 of 30
     - 27 of 30
   * - Caught in control logic
     - 19 of 20
     - 19 of 20
   * - Line coverage
     - 99.83%
     - 99.83%
   * - Branch coverage
     - 99.32%
     - 99.32%
   * - Simulated time of the 12 runs
     - 6.4 s
     - 5.5 s

27 of 30 is above the bar of 26. The mutant check now fails only its
row in the pending list, because nothing fails under it. Every run also
passes in the four-state simulator from an unknown start and from two
random starts of the block.

Three survivors are left, and no stimulus that the specification allows
shows them at the ports:

- 1 (bit 3 of the ring writer's row count) is set only after the eighth
  row of a message, and the next message clears it. Only payload beats
  beyond those that the message's length and offset call for would show
  it, and the payload framing does not allow them.
- 14 (inverted clock at one header queue entry's clock gate) writes that
  entry at the falling edge with the value that the next rising edge
  would write. The entry is read only once it is valid, after that
  rising edge.
- 22 (the second slot of a message not marked used) changes nothing at
  the ports. The head advance stops at the first slot of each live
  message, which is marked, and a release clears all of a message's
  slots at once, so the head and the credit returns are the same.

Of the control set, 96 still survives, for the reason given in
mutants-01. ``dlv_data`` is not checked for rows that have not been
written since the last reset, nor while the model has not yet seen the
bank pointer of delivery.

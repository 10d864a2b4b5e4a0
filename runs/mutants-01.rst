mutants-01: sharper bench runs against the surviving mutants
============================================================

The mutant check of signoff-02 caught 19 of the 30 mutants drawn over all
modules (63%, 85% asked) and 18 of the 20 in control logic. Each survivor
was read at its line to find the situation it breaks, and the bench was
given stimulus and checks for that situation, derived from the interface
specification and judged by the reference model. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Added
     - Mutants caught
   * - ``test=wildcard``
     - the list kept full of any-tag receives, and for each of the 56
       ordered pairs of entries the newer of two matching receives placed
       in the entry just freed: the older must win
     - 23, 28, 109
   * - ``test=wildcard``
     - an any-source receive and its header offered from 3 cycles before
       to 16 cycles after each other, with and without any tag
     - 2
   * - ``test=wildcard``
     - messages stored by the operation just ahead of a wildcard, below a
       message that the sweep meets first
     - 20
   * - ``test=wildcard``
     - wildcard keys that differ from stored keys only in high source or
       tag bits, each behind an older decoy one bit away
     - 25
   * - ``test=config``
     - a receive that ages past 512 behind headers of other bins after
       ``age_limit`` is lowered to 9, which must start host mode
     - 29

The run of the mutant check on the new bench (379 s, 6 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02
     - mutants-01
   * - Caught over all modules
     - 19 of 30
     - 25 of 30
   * - Caught in control logic
     - 18 of 20
     - 19 of 20
   * - Line coverage
     - 99.13%
     - 99.83%
   * - Branch coverage
     - 98.20%
     - 99.32%
   * - Simulated time of the 12 runs
     - 5.8 s
     - 6.4 s

The five survivors were analysed, and none changes what the ports show
under stimulus that the specification allows:

- 0 (``finder_wait`` after a flush step, 1 to 3 cycles) makes the flush
  slower with the same completions in the same order, and the flush
  duration is not specified.
- 1 (bit 3 of the ring writer's row count) is only set after the last
  row of an 8-row message and cleared by the next load; only payload
  beats beyond the message's length would show it.
- 14 (inverted clock at one header queue entry's clock gate) writes that
  entry half a cycle early with the same value, and the entry is not read
  before the next rising edge.
- 15 (one ring SRAM always enabled) adds reads whose data is used only
  while ``dlv_valid`` is low, where ``dlv_data`` is not specified.
- 22 (the second slot of a message not marked used) changes nothing,
  because the head advance stops on the first slot of each live message.

Of the control set, 96 still survives: it preloads a sweep candidate that
the next sweep start clears. The score stays open in ``signoff/pending``
at 25 of 30.

A weakness of the bench found on the way: its end-of-run check takes 700
idle cycles at the ports to mean that every accepted operation has
finished. Several wildcard receives queued against many stored bins can
sweep longer than that with no port activity, so a test of that shape
could end early. The new tests avoid the shape; the check is unchanged.

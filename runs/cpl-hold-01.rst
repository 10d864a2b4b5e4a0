cpl-hold-01: completions held with ``cpl_ready`` low
====================================================

The interface's Delivery section said that no operation issues while
seven or more completions wait. A scratch bench
(``tests/cases/completion_hold_tb.sv``) drove the ports after reset and
the return of 256, held ``cpl_ready`` low from the first cycle, sent 30
operations back to back, raised ``cpl_ready`` after 300 cycles and
counted, each cycle, the records in the completion queue, its skid and the
output register. It was built by the simulator as ``make bench-drain-bad``
builds the bench, on the RTL of commit 3b2fe7f.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Most held
     - Held at the last issue
     - Out after ``cpl_ready`` rises
   * - 30 headers of kind 3
     - 11 (queue 9, skid 1, offered 1)
     - 8
     - 30
   * - 30 rendezvous headers, each matching a posted receive
     - 11 (9, 1, 1)
     - 8
     - 30
   * - 15 headers of kind 3 and 15 commands of opcode 2
     - 11 (9, 1, 1)
     - 8
     - 30
   * - rendezvous as above, ``dlv_ready`` also low
     - 11 (9, 1, 1)
     - 8
     - 12

The last operation issues while eight completions are held, the offered
one and seven behind it, so the sentence was false. The block then holds
eleven and issues nothing more until ``cpl_ready`` rises. No completion is
lost; with ``dlv_ready`` low the 12 that come out are the twelve one-beat
payload completions that the Delivery section allows.

Eleven is the most for any traffic while ``cpl_ready`` stays low, by the
RTL (``rtl/tmu_match_engine.sv`` and ``rtl/tmu_completion.sv``, read at
3b2fe7f): an operation issues at an edge only if the queue held at most
six after the edge before; issue is blocked while the previous operation
is in its first or third stage, so operations issue at most every second
edge; each makes at most one record, pushed four edges after its issue.
At most three records are then still on their way, the queue holds at
most nine, and the skid and output register one each.

The interface now says that the number at which issue stops is not
specified, and that the block holds at most eleven completions, the
offered one included, with ``cpl_ready`` held low. Nothing else changed.

order-01: the host's order after a failed store, and headers held in the header port
====================================================================================

Directed runs at the ports found two faults of the RTL. After a failed
store the records did not let a host restore MPI order: the failed
operation's record and the newest entry of its store were both given with
age 0, the failed one first. And the ring-head cause of host mode counted
its 16 cycles while headers that the parser had already transferred
waited in the header port's register. Both are mended in the RTL
(commits 08fa0ec and b4415d6), and the bench now orders its host's lists
from the records alone. Runs were made with the bench built by the
simulator in the sign-off command's form, on the RTL before the mends
(commit c11ba06) and after them.

Reference model and host
------------------------

The reference model steps a store's order count for every operation that
stores or fails to store there, and the receives' count for a sweeping
wildcard receive returned behind a spilled header, as the RTL does. With
the old model on the new RTL, ``test=host_list`` and ``test=wildcard``
failed on ages ("fits no order of operations ... age"), and seeds 4, 7, 8
and 10 of ``test=random`` on ages or as "flush part 1 after part 2".
With the new model the 12 runs of the list and seeds 1 to 10 pass.

The bench's host used to order its lists by whether a record came from
the flush and by the bench's own arrival order. It now orders the spilled
and returned records since the last accepted resume by the rule of the
interface (section Order): each store apart, greatest age first, equal
ages in completion order. A new check compares every pairing that the
host makes with the pairing that MPI order owes, worked out from the
bench's post and arrival order; with the age order reversed in the host,
seeds 1 to 6 fail it ("host gives receive ... MPI order owes it message
..."). Random traffic does not reach the order fault: the old RTL with
the new host and the old model passes seeds 1 to 10, so only the
directed runs catch it.

Directed runs
-------------

``host_order`` holds the four cases of a failed store: an unexpected
message spilled behind a full bin and list, a posted receive returned
likewise, a sweeping wildcard returned behind a spilled header, and a
header sent one cycle after the failing one, which ends normally and must
keep its place. Each case checks the status, age and order of every
record and the message that each later receive gets. ``ring_held`` fills
the ring behind an unmatched head message until the parser holds 3
credits, with the last twelve 449 B eager payloads trailing their
headers, posts a sweeping wildcard receive 6 cycles after the last fill
header, and sends three rendezvous headers on consecutive edges 1 to 7
cycles after it. The three must be flushed with ages 2, 1 and 0; the
run judges them from the records alone.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of c11ba06
     - RTL of b4415d6
   * - ``host_order`` cases 1, 2, 4
     - fail on the record ages (model with the old stamps)
     - pass
   * - ``host_order`` case 3
     - fails on the host's pairing (model with the old stamps)
     - pass
   * - ``ring_held``, delays 1 to 7
     - fail at every delay ("header 0 spilled with age 0, expected to be
       flushed with age 2")
     - pass
   * - revision B, reserved-context wildcard returned with age 0
     - fails on the host's pairing
     - pass

With this fill the old RTL fails ``ring_held`` at every delay from 0 to
30, so 1 to 7 is not the edge of the window; the fault needs the header
queues not yet full when the fill ends, which is why the first 13 eager
messages are paced 10 cycles apart. A scratch probe inside the design
(not kept) saw a header held in the port for 84 to 90 cycles.

The sign-off command's design check allows 12 runs, so the two tests run
behind ``test=host_list`` and ``test=ordering`` (``+then=``), on the
emptied block, in the base and in revisions B and C. All 12 runs of each
list pass on the new RTL, and both combined runs fail on the old one.
Revision B's bench holds the reserved-context case in
``test=reserved_context``. Coverage and mutants on the base, by the
sign-off command (run signoff-16): 99.83% of lines, 99.32% of branches,
27 of 30 mutants and 19 of 20 in control logic, the same survivors as
before.

Seeds 4 and 8 of ``test=random``, outside the run list, failed in
revision C's reference model on the old RTL (run revc-bench-03), one of
them on a sweeping wildcard receive returned with age 0 behind a failed
header, the case of this run's third directed case. With the model that
stamps as the RTL does, both seeds pass in the benches of the base and of
revisions B and C.

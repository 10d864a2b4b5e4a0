Protocol models
===============

The ordering protocol of the match engine is checked with two Murphi
models before the engine's RTL is complete. The messages model holds the
block, its stores and the host as whole operations and checks host mode
and the resume. The pipeline model holds the E0 to E4 pipeline cycle by
cycle and checks it against a serial reference carried in its state. A
second build of the messages model adds the ring and the credit reserve of
revision B, and a third adds the ``credit_reserve`` bit of revision C to
it. All are explicit-state models checked by rumur, at the smallest sizes
at which requests collide.

Both models, and the two further builds, are run by ``make model``,
which calls ``model/Makefile.model`` from the repository root and writes
into ``build/model``. Each model is translated to C, compiled with
``-O2 -mcx16`` and run with a limit of 300 seconds, on four threads. The
variants below run on one thread, where the search is breadth first and
stops at the same counterexample every time. The run fails if a model
reports an error, if a run is cut off by the limit, or if a variant does
not report its expected counterexample.

Messages model
--------------

``model/tmu_messages.m`` holds the parser, the header and command queues,
the block with its two stores, the completion queue and the host with its
own lists. Every operation of the block takes effect in one step.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
     - Size
   * - parser
     - messages in arrival order, any source, and one configuration write
       with host_request at any point in the stream
     - 3 messages
   * - host
     - receives in posting order, each exact or any_source, a list of
       receives still to post, its lists of spilled messages and returned
       receives, and the completions of the current host-mode episode
     - 3 receives
   * - keys
     - one context and one tag, two sources
     -
   * - stores
     - posted receives and unexpected messages, each ordered by stamp
     - 1 entry each
   * - queues
     - headers, commands, completions
     - 4, 2, 6

Host mode starts on an insert into a full store, on the host_request
write, and at any step while a store holds an entry, which stands for the
age limit and for the unmatched message at the ring head. The block
flushes its stores one entry at a time in any order, spills headers and
returns posts in host mode, counts those completions, and accepts or
refuses each resume. The host follows the obligations of the interface
specification (section Host mode): it stops posting on the first spilled
or returned completion, sends a resume with its count at that moment,
matches its lists once the refusal (or the acceptance) has arrived, sends
a resume with its final count, and then reposts its returned receives
before new ones, matching each against its own messages first.

A completion that the host does not expect in its current phase is an
error: a match in host mode, a spill or return after the refusal, a second
refusal, an acceptance that it did not ask for, and every protocol error.

Credit reserve
~~~~~~~~~~~~~~

With ``CREDIT_RESERVE`` set to true, ``make model`` builds
``tmu_messages_reserve``, which adds the ring and the credits of revision
B (Tiber-TMU interface, section Revision B). The block's 256 slots, 4
eager slots, 8 withheld credits and threshold of 240 slots in use scale
to 4, 2, 2 and 1. The reserve still covers an eager message, as in the
block, so the parser can hold no credit while the withheld credits alone
would make room for one.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
     - Size
   * - ring
     - slots taken in message order when the parser sends, released when
       the host takes the match or spilled completion
     - 4 slots
   * - parser
     - eager-sized messages of 2 slots, sent as rendezvous messages of 1
       slot where the parser holds fewer than 2 credits
     - 3 messages
   * - reserve
     - credits withheld while more than 1 slot is in use
     - 2 credits
   * - host
     - as above
     - 2 receives

The head passes every released message at the head in one step, and the
return of that step follows the rule of revision B. The ring cause of host
mode is exact: the message at the head is stored unmatched, no header is
queued, and the parser holds fewer than 2 credits, withheld credits not
counted. The build has no age cause. An entry ages only with later stores
into its table, which a one-entry store never takes, and a cause free to
fire at any step would hide a credit deadlock. For the same reason the
host has two receives, since with a third one a post that overflows the
store and starts host mode would always remain.

With ``CREDIT_RESERVE`` false the ring variables keep their reset values
and the ring rules never fire, and the messages model gives the same
states and rules as before.

Credit reserve switch
~~~~~~~~~~~~~~~~~~~~~

With ``CREDIT_SWITCH`` set to true as well, ``make model`` builds
``tmu_messages_switch``, the reserve build with the ``credit_reserve`` bit
of revision C (Tiber-TMU interface, section Revision C). The bit is 0 at
reset, and a CONTROL write can set or clear it at any step, up to two
times, so the bit can go from 0 to 1 and back, or stay as it is. The write
does not pass through the header queue. Credit returns do not follow
header order, so a write at any step covers every edge at which the block
can apply it. The head follows the reserve only while the bit is 1. A
write that clears the bit returns every withheld credit in its own step,
as the model makes each return in the step of its advance, where the
block makes it two cycles after the write takes effect.

Once both writes are spent the bit keeps its value, so the liveness
properties are checked from states in which the bit is fixed at 0 or at 1
as well as from states in which a write can still change it. With
``CREDIT_SWITCH`` false the bit stays 1, and the reserve build gives the
same states and rules as before.

Pipeline model
--------------

``model/tmu_pipeline.m`` holds one clock edge per step. Issue, the list
winner and the table writes take place on even edges, and the table reads,
the sweep reads, the scrubber and the decisions on odd edges, so that an
operation issued at edge *t* reads at *t* + 1, selects its list winner at
*t* + 2, decides at *t* + 3 and writes at *t* + 4.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
     - Size
   * - tables
     - PRQ and UMQ, bin of a key is its source
     - 2 bins of 2 ways each
   * - list
     - entries of either table and every wildcard receive, aged every
       cycle
     - 2 entries
   * - stamps
     - one counter for each table, host mode at age 4
     - 4 bits
   * - traffic
     - headers with either source and a tag that is the receives' tag or
       another one, posts that are exact or any_source, one in each input
       register
     - 4 headers, 3 commands, 4 message and 2 receive identities in use
       at once
   * - reference
     - unexpected messages and posted receives in serial order
     -

The model holds only the stalls and bypasses of the architecture. Headers
and commands alternate in the issue slots. The decision of an operation
takes the ways that it read at E1 with the previous operation's write to
the same table and bin bypassed, and the list winner chosen at E2 from
the match vector registered at E1, with the previous operation's list
removal masked and its list insert added. A wildcard receive starts its
sweep once the operations issued before it have written, reads one valid
UMQ bin in each free UMQ read slot, and then issues a final operation
that takes the oldest of the sweep's best entry, its list winner and the
late candidate. A header that is issued during the sweep, misses and
matches the wildcard is the late candidate, and only the first such header
is kept. Commands wait during the sweep and headers keep issuing. The
scrubber reads one bin of a table in each remaining free read slot.

Host mode starts when an insert finds its bin and the list full, or when
the scrubber or the list finds an age of 4. Issue then stops, the
operations in flight end, and the stores are handed to the host in one
step, after which matching restarts with empty stores.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Messages model
     - Pipeline model
   * - ownership
     - each message and receive is matched at most once, and a match or
       return is only for a receive that the host has outstanding
     - every partner is held by the reference, and every flushed
       message is stored
   * - data
     - the receive of every pair matches the message
     - as the messages model
   * - order
     - a pair is refused if an older unmatched message matches the
       receive, or an earlier posted unmatched receive matches the
       message, wildcards included; the stores and the host lists never
       hold a matching pair
     - every decision equals the serial reference in hit or miss and in
       partner, and the flushed ages order the unexpected messages as the
       reference does; live ages stay below half the stamp range
   * - deadlock
     - from every state the parser's messages can all end matched or
       with the host with no matching pair left, and host mode can be
       left (liveness); with the reserve, the parser can always send its
       next message, and host mode can be left, whatever writes of
       ``credit_reserve`` the switch build makes
     - from every state the pipeline can drain (liveness)
   * - credits
     - with the reserve, parser credits, slots in use and withheld credits
       add up to the 4 slots of the ring, the slots in use are those of
       the messages from the head to the tail, and credits are withheld
       only while more than 1 slot is in use; in the switch build, only
       while ``credit_reserve`` is 1
     -

The order check of the messages model is stronger than MPI
non-overtaking, since it applies across sources as well. The interface
specification asks for the oldest candidate in every case.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - messages model
     - 6,654,798
     - 17,599,868
     - 102
     - no error
   * - messages model with the reserve
     - 791,104
     - 1,873,799
     - 14
     - no error
   * - messages model with the switch
     - 3,458,848
     - 12,304,457
     - 52
     - no error
   * - pipeline model
     - 9,978,201
     - 18,007,163
     - 192
     - no error

Times are for four threads on a build machine that other jobs were using,
and varied by up to 40% between runs. The pipeline model needs about
1.0 GB. Each variant below stops at its first counterexample on one thread
within 35 seconds, the longest being ``WINNER_AFTER_MASK`` (32 seconds)
and ``RESERVE_NOT_FREE`` (20 seconds, a liveness failure). The whole of
``make model`` takes about 10 minutes. On four threads the first
counterexample of a variant depended on the timing of the threads:
``SWEEP_AFTER_WRITE`` sometimes stopped at a read of an undefined message
tag in its clock rule, and ``HOST_WAITS_FOR_REFUSAL`` at a message that
passed over an earlier receive, and either failed ``make model``. On one
thread each variant gives the counterexample named below in every run.

Counterexamples of the rules before the fixes
---------------------------------------------

Each model keeps the rule before each fix as a constant. Setting it to
false must give the counterexample named here, which shows that the model
can see the fault. ``make model`` runs every variant. Each sequence is a
directed test for the testbench.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Sequence
   * - ``HOLD_HEADERS_AFTER_REFUSAL``
     - messages
     - Header A is stored and header B finds the store full, so host mode
       starts, B is spilled and A is flushed. The host sends a resume
       with count 1 on seeing B, which is refused with count 2. Without
       the hold, header C is spilled after the refusal, so the host sees
       a spill after the refusal and its resume with count 2 would be
       refused again.
   * - ``HOST_WAITS_FOR_REFUSAL``
     - messages
     - Header A is stored and header B of the same source overflows the
       store and is spilled ahead of the flush. The host, matching as
       completions arrive, pairs B with its next receive of that source
       while A, older, is still in the block. The order check fails.
   * - ``LATE_BY_AGE``
     - pipeline
     - A header of another tag fills UMQ bin 0 way 0 just ahead of a
       wildcard receive. Header A of source 0 issues during the sweep,
       after bin 0 has been swept, and becomes the late candidate. Header
       B of source 0 issues two cycles later and finds bin 0 full, so it
       goes to the list, where the wildcard's final operation sees it.
       With late candidates losing to every other entry the wildcard
       takes B, though A is older.
   * - ``WINNER_AFTER_MASK``
     - pipeline
     - Two wildcard receives W1 and W2 are posted into the list. Headers
       A and B of source 0 issue back to back. B registers W1 as its list
       winner at E1, A removes W1, and B's mask leaves no candidate, so B
       misses and is stored while W2 stays posted (design review, finding 1).
   * - ``SWEEP_AFTER_WRITE``
     - pipeline
     - Header A of source 1 issues, then a wildcard receive in the next
       command slot. The sweep reads bin 1 before A's insert is written,
       misses A, and the wildcard enters the list while A, which arrived
       first, stays unexpected (design review, finding 4).

Three constants of the reserve build each break one rule of the credit
reserve, and ``make model`` runs them in the same way.

.. list-table::
   :header-rows: 1

   * - Constant
     - Error
     - Sequence
   * - ``RESERVE_NOT_FREE``
     - liveness: the parser cannot always send its next message
     - Headers A and B take the four credits. A is spilled in a host-mode
       episode and delivered, and the head passes its two slots while B
       holds two more, so both credits are withheld. After the resume B
       is stored, the host's last receive, of another source, is stored,
       and header C waits for a credit. With the withheld credits counted
       as free the ring cause sees two free slots, host mode does not
       start and C is not sent.
   * - ``RESERVE_RELEASED``
     - credits are withheld at or below the threshold
     - A and B take two slots each. A is matched and delivered while B
       holds two slots, so its two credits are withheld. B is matched and
       delivered, and without the release the two credits stay withheld
       with the ring empty.
   * - ``RESERVE_RETURNED``
     - parser credits, slots in use and withheld credits no longer make
       the ring
     - As for ``RESERVE_RELEASED``, with both messages spilled in host
       mode. When the head passes B the two withheld credits are cleared
       without being returned, and the parser is left with 2 of the 4
       credits.

Two constants of the switch build each break the clearing write.

.. list-table::
   :header-rows: 1

   * - Constant
     - Error
     - Sequence
   * - ``CLEAR_RELEASES``
     - credits are withheld while ``credit_reserve`` is 0
     - Headers A and B take two slots each, and the bit is set. A is
       matched and delivered, and the head passes its two slots while B
       holds two more, so both credits are withheld. A write clears the
       bit, and without the release the two credits stay withheld with
       the reserve off.
   * - ``CLEAR_RETURNS``
     - parser credits, slots in use and withheld credits no longer make
       the ring
     - As for ``CLEAR_RELEASES``. The clearing write empties the reserve
       without returning its two credits, and the parser is left with 2
       of the 4 credits.

Counterexamples of the fixed rules
----------------------------------

Two liveness failures were found while the messages model was written.
Both concern the specification rather than the model, and the model now
states its properties so that they pass.

Host mode can start with nothing to flush. A host_request write that
follows a resume which was accepted at once (the host's first count can
equal the block's count when no completion is in flight) puts the block
in host mode with empty stores. No completion is issued, so the host does
not learn of it, and the block stays in host mode until the next header
is spilled or post is returned, which starts the host's resume sequence.
Directed test: with empty stores and no traffic, write host_request, then
send one header, and check that the header is spilled and that the
refused and accepted resumes follow.

Host mode repeats while the host holds more unmatched receives than the
block can store. In the model two receives of a source that no message
carries are returned, reposted after the resume, and overflow the store
again on every episode. Messages still reach the host, so no message is
lost, but the block never leaves this loop by itself. Directed test: post
more receives to one bin than its two ways and the list hold, with keys
that no message carries, and count the host-mode episodes.

At 3-bit stamps with host mode at age 2 the pipeline model found an entry
that reached age 4, half the stamp range, because inserts already issued
and the scrubber's lag carry the age past the threshold before issue
stops. The margin between the threshold and half the range must cover
the scrubber's visit interval and the operations in flight. At 4 bits the
margin is 4 inserts and the property holds, and at 16 bits it is 16,384
inserts against at most 256 inserts between scrubber visits.

Decisions for the specification
-------------------------------

The models take the following rules for the specification:

#. Headers are held during the flush as well as commands, so every
   flushed completion precedes every completion issued in host mode.
#. The operation whose insert finds no room is issued first, as a spilled
   message or returned receive with age 0, and is counted. The flush
   follows.
#. A store's counter advances for every operation that stores into it or
   fails to store there, and the receives' counter also for a sweeping
   wildcard receive returned behind a spilled header. A stored entry keeps
   the advanced value, so every entry stored before a failed operation is
   flushed with an age of at least 1, and the failed operation's record,
   given ahead of the flush, has age 0. An operation that ends normally
   after it is flushed with age 0, after it in completion order. Every
   header spilled and post returned after the flush has age 0.
#. The host takes the spilled and returned completions received since the
   last accepted resume, orders the messages and the receives each apart,
   greatest age first and completions of equal age in completion order,
   and pairs receives and messages in these orders, behind every message
   that it kept from an earlier episode.
#. The host's first resume carries its count at that moment. Where that
   count equals the block's count the resume is accepted, and the host
   matches its lists on the acceptance instead of the refusal. A count of
   0 is refused once the block has spilled or returned anything in host
   mode. Where host mode began with empty stores and nothing has been
   spilled or returned since (decision 8), the block's count is 0 and a
   resume with count 0 is accepted.
#. The refusal carries the block's count, which equals the host's count,
   and the host's second resume is then always accepted.
#. A host_request write in host mode has no effect.
#. Host mode entered with empty stores issues no completion and stays
   until the next header or post.
#. A wildcard receive always goes to the list, never to a bin.
#. Only headers issued after the wildcard can be late candidates. Earlier
   headers are seen by the sweep, since it starts after their writes. The
   first late candidate is kept, since later ones are younger.
#. After its last sweep read the wildcard issues its final operation in
   the next issue slot, ahead of a waiting header. The sweep finds its end
   in a read slot of its own when the last valid bin has been read.
#. In host mode no operation issues except the final operation of a
   wildcard already in its sweep.

What the models leave out
-------------------------

The messages model holds no payload, ring, credits or slots, and the ring
and age causes of host mode are free choices while a store holds an
entry. It has one context and one tag, no any_tag, no rendezvous
messages, no protocol errors other than the resume outside host mode, and
no reset. Each store holds one entry, so its ways and list are not
modelled. Issue between the header and command queues is a free choice,
which includes strict alternation.

The reserve build holds slots and credits but no payload, and a
rendezvous message differs from an eager one only in its slots. It
returns credits in the step in which the head passes, not a cycle later,
and it has no age cause and no reset, so the clearing of the reserve at a
reset is not checked. The switch build applies a write at any step rather
than in header order, returns the withheld credits in the write's own
step, and allows two writes, so a third change of the bit is not
checked. The reserved contexts of revision B are not
modelled, since the messages model has one context.

The models keep decisions 3 and 4 only in part. In the messages model a
flushed entry's age is its place in its store counted from the newest,
at least 1, and no operation ends normally after a failed store, since
host mode starts in the step of the failure. Its host orders the spilled
messages and returned receives in one list, by age and then completion
order, rather than each store apart. The pipeline model advances a
counter only on an insert that finds room, returns no wildcard receive
behind a spilled header, and does not order the record of a failed store
against the flushed entries.

The pipeline model has no host protocol after entry, whose flush is one
step, and no completions, payload or ring. Its traffic is bounded to 4
headers and 3 commands, so the stamp counters never wrap and the
wrap-around of finding 7 of the design review is covered only by the check that live
ages stay below half the range. Its keys use two sources and one extra
tag, with no any_tag, and the hash is the source. Both tables have 2 bins
of 2 ways and the list has 2 entries, against 256 bins and 8 to 24
entries in the block.

Tiber-TMU interface
===================

Tiber-TMU matches MPI message headers from the receive parser against
receives posted by the host queue engine, keeps eager payloads in a 32 KB
ring until they are matched, and delivers completions and payloads to the
host. This document gives everything that is seen at the ports and at the
configuration register, and is the reference for the testbench and the
reference model.

All ports are synchronous to the rising edge of ``clk``. A transfer takes
place on an edge at which both ``valid`` and ``ready`` of an interface are
high. Bit 0 of a bus is its least significant bit. Byte ``i`` of a data
bus is bits ``8i+7`` to ``8i``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``hdr_data``
     - in
     - 256
     - header beat from the receive parser
   * - ``hdr_valid``, ``hdr_ready``
     - in, out
     - 1, 1
     - header handshake
   * - ``cmd_data``
     - in
     - 128
     - command from the host queue engine
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command handshake
   * - ``pld_data``
     - in
     - 512
     - eager payload beat
   * - ``pld_last``
     - in
     - 1
     - last beat of one message's payload
   * - ``pld_valid``, ``pld_ready``
     - in, out
     - 1, 1
     - payload handshake
   * - ``crd_count``
     - out
     - 9
     - number of slots returned to the parser, 1 to 256
   * - ``crd_valid``
     - out
     - 1
     - credit return, one cycle for each return
   * - ``cpl_data``
     - out
     - 256
     - completion record
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - completion handshake
   * - ``dlv_data``
     - out
     - 512
     - delivered payload beat
   * - ``dlv_last``
     - out
     - 1
     - last beat of one message
   * - ``dlv_valid``, ``dlv_ready``
     - out, in
     - 1, 1
     - delivery handshake
   * - ``clk``
     - in
     - 1
     - core clock, 937.5 MHz; 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - block reset, active low, asynchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chain inputs and outputs

Header beat
-----------

One header beat describes one message or carries one configuration write.
Reserved bits must be zero and are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 eager, 1 rendezvous, 2 configuration, 3 reserved
   * - 7:2
     - offset
     - byte offset of the payload in its first payload beat (eager)
   * - 23:8
     - context
     - communicator context
   * - 47:24
     - source
     - source rank
   * - 79:48
     - tag
     - message tag
   * - 109:80
     - length
     - message length in bytes; at most 512 for an eager message
   * - 127:110
     - reserved
     -
   * - 255:128
     - descriptor
     - rendezvous descriptor, delivered to the host

A configuration beat uses kind 2, the register address in bits 15:8 and
the value in bits 47:16. Its other bits are reserved.

Command beat
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - opcode
     - 0 post a receive, 1 resume, 2 and 3 reserved
   * - 2
     - any_source
     - the receive matches every source
   * - 3
     - any_tag
     - the receive matches every tag
   * - 7:4
     - reserved
     -
   * - 23:8
     - context
     -
   * - 47:24
     - source
     - ignored where any_source is set
   * - 79:48
     - tag
     - ignored where any_tag is set
   * - 111:80
     - handle
     - receive handle (post), or the number of host-mode completions
       consumed (resume)
   * - 127:112
     - reserved
     -

Completion record
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - status
     - see the table of status values
   * - 4
     - payload
     - a delivery of this message follows on ``dlv_``
   * - 5
     - rendezvous
     - the message is a rendezvous message
   * - 6
     - any_source
     - flag of the receive (match, returned receive)
   * - 7
     - any_tag
     - flag of the receive (match, returned receive)
   * - 23:8
     - context
     - of the message; of the receive for a returned receive
   * - 47:24
     - source
     - as context
   * - 79:48
     - tag
     - as context
   * - 111:80
     - handle
     - receive handle (match, returned receive); host-mode completion
       count (resume accepted, resume refused)
   * - 141:112
     - length
     - message length in bytes (match, spilled message)
   * - 143:142
     - reserved
     - zero
   * - 159:144
     - age
     - age of the stored entry (see Order)
   * - 167:160
     - slot
     - first ring slot of the message
   * - 175:168
     - reserved
     - zero
   * - 183:176
     - error
     - protocol error code
   * - 255:184
     - reserved
     - zero

A field that the status does not give is zero. A returned receive gives
its context, source and tag as the post carried them, also where
any_source or any_tag is set.

.. list-table:: Status values
   :header-rows: 1

   * - Value
     - Status
     - Meaning
   * - 0
     - match
     - a message was matched with a posted receive; payload is 1
   * - 1
     - spilled
     - an unmatched message is handed to the host; payload is 1
   * - 2
     - returned
     - an unmatched receive is handed back to the host; payload is 0
   * - 3
     - resume accepted
     - the block has left host mode
   * - 4
     - resume refused
     - the count did not equal the host-mode completions issued
   * - 5
     - protocol error
     - see the table of error codes; payload is 0

.. list-table:: Protocol error codes
   :header-rows: 1

   * - Code
     - Cause
     - Fields given
   * - 1
     - an eager or rendezvous header needs more slots than are free
     - key, length
   * - 2
     - an eager header with a length above 512
     - key, length
   * - 3
     - a header of kind 3
     - none
   * - 4
     - a command with opcode 2 or 3
     - key, handle
   * - 5
     - a configuration write to an address other than 0
     - none
   * - 6
     - a resume outside host mode
     - handle (the count given)

A header with a protocol error takes no slot, matches nothing and is
stored nowhere. The payload beats of a rejected eager header are read and
discarded up to and including the beat with ``pld_last``.

Payload framing
---------------

The payload of each eager header is sent on ``pld_`` in header order,
one whole message after another. Its first byte is at byte ``offset`` of
the first beat, its bytes follow in order across beats, and the last beat
has ``pld_last`` set. A message of length ``L`` with offset ``o`` takes
``ceil((o + L) / 64)`` beats, and exactly one beat if ``L`` is 0. The block
frames messages by ``pld_last`` alone. Rendezvous and configuration
headers have no payload beats.

A payload beat may be transferred in the same cycle as its header's
transfer, or before it. ``pld_ready`` then holds back the beats that the
block cannot yet place.

The ring
--------

The ring has 256 slots of 128 bytes. A slot holds two rows of 64 bytes,
one in each of two banks. Slots are allocated at the ring tail in header
order when a header is accepted. An eager message of length ``L`` takes
``max(1, ceil(L / 128))`` slots and ``max(1, ceil(L / 64))`` rows, and a
rendezvous message takes one slot and one row, which holds its
descriptor. Each message starts in the bank after the bank of the
previous message's last row, and its rows alternate banks from there, so
that consecutive rows of the ring writer always alternate banks. Row
``r`` of a message that starts in bank ``b`` at slot ``s`` is held in
bank ``(b + r) mod 2`` of slot ``s + floor(r / 2)``. After reset the first
message starts in bank 0 at slot 0.

A message's slots are released once its delivery has ended. The ring head
is the oldest slot that is allocated and not released. It advances in
one step past every released slot, and the number of slots that it
passes is returned on ``crd_count`` with ``crd_valid`` high for one cycle.
A release is returned within four cycles of the last ``dlv_`` transfer of
its message, unless an older message still holds the head.

Credits
-------

The parser holds one credit for each free slot. It must not send a
header that needs more slots than it holds credits, and it sends a
message as rendezvous instead where an eager message would not fit. After
every reset of the block, 256 credits are returned in one return, and a
return of 256 always means that the ring is empty. A header that arrives
without the slots for it is a protocol error (code 1).

Delivery
--------

Every completion with the payload bit set is followed on ``dlv_`` by that
message, in completion order. An eager message of length ``L`` is
delivered as ``max(1, ceil(L / 64))`` beats, its byte 0 at byte 0 of the
first beat. A rendezvous message is delivered as one beat with the
descriptor in bits 127:0. ``dlv_last`` marks the last beat of each
message. Bytes past the message's length, and bits 511:128 of a
rendezvous beat, are zero. A zero-length eager message is one beat of
zeros.

Delivery takes up one message at a time and reads up to three beats
ahead of ``dlv_ready``. A completion with the payload bit is offered on
``cpl_`` only while fewer than eight earlier ones wait for their message
to be taken up. With ``dlv_ready`` held low the block therefore gives nine
such completions where every message has four beats or more, ten where
they have two or three, and twelve where they have one, and holds the
next until delivery takes up another message. The completions behind a
held one wait as well. Operations stop issuing while completions wait, at
a number that is not specified; with ``cpl_ready`` held low the block
holds at most eleven completions, the offered one included.

While ``dlv_valid`` is low, ``dlv_data`` and ``dlv_last`` carry no
transfer but follow the read side of the ring. Each of the two banks
presents the row of its last access: the row last read for delivery, or
the old contents of the row that the ring writer last wrote into it.
``dlv_data`` shows the output of the bank that delivery addresses next,
which is the bank of the next row of the message being read, and after a
message's last row the other bank until the next message is taken up.
``dlv_last`` shows whether that next row is the last of its message, and
is low once a message's last row has been read. Both lag the addressing
by two cycles. Both are undefined after power-up until the first
message is taken up, and a row that has not been written since the last
reset gives undefined data.

Matching
--------

The key of a message or receive is its context, source and tag. A
receive matches a message when the contexts are equal, the sources are
equal or the receive has any_source, and the tags are equal or the
receive has any_tag.

Each accepted eager or rendezvous header searches the posted receives. If
some receive matches, the oldest such receive is removed and one
completion with status match is issued, with the receive's handle and the
message's fields. Otherwise the message is stored as unexpected.

Each accepted post command searches the unexpected messages. If some
message matches, the oldest such message is removed and one completion
with status match is issued. Otherwise the receive is stored as posted.

Each store holds two entries in each of 256 bins, chosen by a hash of
the key: the CRC-8 with polynomial x^8 + x^2 + x + 1 and initial value 0
over the 72 bits {context, source, tag}, from bit 71 down to bit 0. An
entry whose bin has both entries in use goes to the overflow list, which
has 8 entries shared by both stores. Every wildcard receive (any_source
or any_tag) is stored in the list, since it cannot be hashed.

Operations take effect one at a time, in an order in which headers keep
their arrival order among themselves and commands keep theirs. Where a
header and a command are both waiting, the block alternates between
them.

Order
-----

The block holds the arrival order of every stored message and receive.
Each of the two stores (posted receives and unexpected messages) has a
16-bit order counter. The counter advances on every operation that stores
into its store or fails to store there (see Host mode), and the receives'
counter also advances when a sweeping wildcard receive is returned because
a header that it may be owed was spilled. A stored entry keeps the
advanced value as its stamp. The age of an entry is the counter minus its
stamp, modulo 65,536. The oldest of several candidates is the one with
the greatest age. Ages are exact because host mode starts before any live
age can reach 32,768 (see Host mode). The age field of a match completion
is the age of the stored entry that was matched.

A flushed entry is given with its age at the flush. Every other spilled
or returned completion has age 0: the record of a failed store, a
wildcard receive returned behind a spilled header, and every header
spilled and post returned after the flush.
Every entry stored before a failed operation is therefore flushed with an
age of at least 1, while the failed operation's record, given ahead of
the flush, has age 0. An operation that ends normally after it is flushed
with age 0 and follows it in completion order.

The host restores the arrival order with one rule. It takes the spilled
and returned completions received since the last accepted resume, and
orders the spilled messages and the returned receives each apart,
greatest age first and completions of equal age in completion order. It
then pairs receives and messages in these orders.

Configuration
-------------

One register, CONTROL at address 0, is written by configuration headers.
A write takes effect in header order: every header after it, and every
command that is issued after it, sees the new value. A configuration
header takes no slot and issues no completion.

.. list-table:: CONTROL register
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - host_request
     - 0
     - writing 1 starts host mode; reads as 0
   * - 3:1
     - reserved
     - 0
     -
   * - 7:4
     - age_limit
     - 14
     - host mode starts when a stored entry's age reaches
       ``2**age_limit``; values above 14 act as 14, below 4 as 4
   * - 31:8
     - reserved
     - 0
     -

Host mode
---------

The block never waits for table space, ring space or stamp range. It
hands matching to the host instead. Host mode starts on any of these:

- a store finds both ways of its bin valid and the overflow list full;
- a stored entry's age reaches ``2**age_limit``, seen when a read of its
  bin or the list's own check finds it (every bin of a store is read at
  least once in every 512 operations);
- the message at the ring head is not matched and fewer than four slots
  are free, so that the parser may be unable to send its next message,
  for 16 cycles in which no header is in the block (where credits are
  withheld as a reserve, the withheld credits do not count as free);
- a configuration write with host_request set, outside host mode (in
  host mode it has no effect).

For the ring-head cause a header is in the block from its transfer until
its operation decides. With the last header transferred at edge ``t`` and
issued without waiting, the 16 cycles follow edge ``t + 5``, the cause is
seen at edge ``t + 21`` and host mode starts at edge ``t + 22``. A header
that waits, in the header port while ``hdr_ready`` is low or behind other
operations, moves these edges by its wait. A post that matches the head
message is still matched if it is transferred by edge ``t + 20`` with no
other command waiting. Host mode then starts all the same, unless the
post was transferred by edge ``t + 12``.

The operation whose store failed is the first completion of host mode:
a message is spilled and a receive returned, with age 0, and both count.
A wildcard receive that is searching while a header that it matches
fails to be stored is returned too, with age 0. Both records take their
place among the flushed entries by the rule in Order.

On entry the block issues no further header or command. The operations
already issued end normally, and a wildcard receive in its sweep goes on
to its final operation, which decides as outside host mode. Besides such
a wildcard receive, these operations can end normally after the cause:

.. list-table::
   :header-rows: 1

   * - Cause
     - Operations that end normally after it
   * - a failed store
     - at most one, the operation issued next after the failing one
   * - an entry's age
     - at most one, issued in the cycle in which the age is seen
   * - the ring head
     - at most one command
   * - a host_request write
     - none

Their completions precede the flush. The block then flushes every stored
entry: each unexpected message is issued as a spilled completion and
delivered with its payload, and each posted receive is issued as a
returned completion. Each flushed completion gives the entry's age at
the flush, from which the host restores the order of each store (see
Order). Headers and commands wait until the flush has ended. If host mode starts while both stores and the
list are empty, no completion marks it, and the host learns of it from
the first spilled or returned completion that follows.

The flush takes the posted receives in the bins first, then the
unexpected messages in the bins, each in ascending bin order, then the
list. The order of the two ways of a bin, and of the list entries, is
free. While ``cpl_ready`` stays high and no completion is held for its
delivery (see Delivery), the flush issues one completion every two cycles
within each of these three parts, and four cycles pass from the last
completion of one part to the first of the next (five from the posted
receives to the list where no unexpected message is in the bins). The
completions of a flush of ``n`` entries in all three parts thus span
``2n + 2`` cycles. Every stored message holds a ring slot, so a flush
holds at most 512 + 256 + 8 = 776 entries (the receives in the bins, 256
messages and the list), which take about 1.7 us. A low
``cpl_ready``, or a completion held for its delivery, holds the flush
back.

In host mode each header that arrives is issued as a spilled completion,
delivered with its payload, and each post command is returned. Spilled
messages release their slots after delivery, so the ring drains. The
block counts the spilled and returned completions that it issues from
entry on.

A resume command ends host mode. Its handle field carries the number of
spilled and returned completions that the host has consumed since host
mode began. If it equals the block's count, the block issues resume
accepted and returns to matching, with empty stores. Otherwise it issues
resume refused, with its own count in the handle field, and from then on
issues no header until the next resume. Both completions carry the
block's count. No other operation issues until a resume is decided. A
resume outside host mode is a protocol error (code 6).

The host's obligations:

- On seeing the first spilled or returned completion, the host stops
  posting receives and sends a resume with any count, which is refused.
  Every completion that the block issued ahead of the refusal, the whole
  flush and every return of a command sent before the resume among them,
  precedes it on ``cpl_``.
- The host then orders its spilled messages and returned receives and
  pairs them as Order gives, and sends a resume with the count. Because
  headers are held after the refusal, this count is final, and the
  resume is accepted.
- After an accepted resume the host first posts its remaining receives in
  their order, and matches every new receive against its own remaining
  messages before posting it, since those messages are older than any
  that the block then holds.
- Receives beyond what the stores can hold start host mode again as they
  are posted. No message is lost, but the host should keep in its own
  list the receives that would not fit.

Reset
-----

``rst_n`` may change at any time. It enters two flops in series on the
rising edge of ``clk`` and must stay low for at least two periods of
``clk`` while ``clk`` runs. A low pulse that no rising edge samples does
not reset the block, and a shorter pulse resets it wholly or not at all.

With edge ``e`` the first rising edge at which the first flop takes
``rst_n`` low, every ready and valid output is low from edge ``e + 2``.
With edge ``r`` the first at which it takes ``rst_n`` high again, the
ready outputs rise at edge ``r + 3``, so the first transfer can take place
at edge ``r + 4``. A change of ``rst_n`` that meets the first flop's setup
time is taken at the next edge, so the block is in reset at most three
cycles after ``rst_n`` falls and leaves it at most four cycles after it
rises. A change close to an edge can be taken one edge later, which makes
these bounds four and five cycles. While the block is in reset every
ready and valid output is low, so no port accepts or offers a transfer,
and the ring, both stores, the list and every queue are emptied.

A reset of the block alone is a reset of its interfaces. Completions,
deliveries and credits in flight are lost. The parser must drop its
credit count and wait for the return of 256 credits, and must restart
payload framing at a message boundary: the first header after the
reset is a new message, and every payload beat after the reset belongs
to it or to a later message. The host must treat every receive that it
posted before the reset as returned. The first cycle after the reset
ends accepts a transfer on every input interface.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a header and a post command with matching keys in one cycle
     - the order is free; either way the two are matched with each
       other unless older entries match, and one match completion is
       issued
   * - back-to-back operations on one bin, or on the list
     - as if each operation had ended before the next began
   * - a wildcard receive while headers arrive
     - the receive takes the oldest matching message by age, among those
       stored before it and those that arrive while it searches
   * - ring writer and delivery on one bank in one cycle
     - the writer is served, and delivery reads the other bank or waits
       one cycle
   * - a release and a head advance in one cycle
     - the release is seen by the next head advance
   * - a configuration write among matches
     - takes effect in header order
   * - host mode entry with operations in flight
     - operations already issued, and a wildcard receive in its sweep,
       end normally (see Host mode); all later ones are handled in host
       mode after the flush

Revision B
----------

Revision B is the base block with two changes: a credit reserve at the
ring and reserved contexts in matching. Everything that this section does
not change is as described above.

Credit reserve
~~~~~~~~~~~~~~

In the base block every slot that the ring head passes is returned as a
credit at once. Revision B keeps up to 8 of these credits back while more
than 240 slots are in use. Three counts describe it.

.. list-table::
   :header-rows: 1

   * - Count
     - Meaning
   * - ``P``
     - credits held by the parser (see Credits)
   * - ``U``
     - slots in use: the slots of accepted messages that no return has
       passed yet
   * - ``W``
     - withheld credits: the credits that the rule below keeps back, at
       most 8

A message's slots are passed by the head advance that follows the release
of the message and of every older message (see The ring). The return of
that advance is made exactly four edges after the last ``dlv_`` transfer
among those messages: with that transfer at edge ``d``, ``crd_valid`` is
high at edge ``d + 4``, the return edge. At the return edge the passed
slots leave ``U``, whether their credits are returned or withheld.

The count of each return is decided from the slots in use after the
advance, ``U'``, in which a header counts only if the block has taken it
from its header port at edge ``d + 2`` or earlier. With ``W`` credits
withheld before the advance and ``n`` slots passed:

- If ``U'`` is more than 240, ``min(W + n, 8)`` credits are withheld after
  the advance and ``crd_count`` is ``W + n - min(W + n, 8)``.
- If ``U'`` is 240 or less, ``crd_count`` is ``n + W`` and nothing stays
  withheld.

A return of zero is not made, and an advance whose slots are all withheld
leaves ``crd_valid`` low at its return edge. A return of 256 still means
that the ring is empty. The bound of four cycles in The ring holds for the
credits that are returned at once. A withheld credit is returned with the
return of the advance that brings the slots in use to 240 or fewer.

The block takes a header from its port at the first edge after the
header's transfer, and after the edge that took the header before it,
that is followed by a cycle with ``hdr_ready`` high. Without backpressure
this is the edge right after the transfer, so a return at edge ``r``
counts every header transferred at edge ``r - 3`` or earlier and none
transferred later.

``P`` falls at the edge of each header transfer and rises at each return
edge. ``U`` rises by a header's slots at its transfer edge and falls at the
return edges as above, where ``W`` changes too. Counted this way,
``P + U + W = 256`` at every edge from the return of 256 that follows a
reset.

The reserve takes no credit back from the parser. When a header takes the
slots in use from 240 to 241 or more, nothing changes until the head
advances, and the reserve then builds up from the slots that later
advances pass while more than 240 slots stay in use. A burst that takes
the ring from 240 to 256 slots in use before any advance therefore leaves
no credit withheld, and the parser then waits with a full ring as in the
base block. This departs from the requirement that 8 credits are withheld
while more than 240 slots are in use, which revision B meets only from the
first 8 slots that the head passes above 240. The departure is kept
because a credit that the block has returned cannot be taken back, and a
permanent cap of 248 credits would change the return after a reset and
the meaning of a return of 256, on which the parser relies.

The slots in use fall only at return edges, so the return that takes them
to 240 or fewer carries every withheld credit. The threshold has no
hysteresis. Traffic that holds the slots in use near 240 can withhold and
release the reserve many times. Each release is a single return and at
most 8 credits are held, which delays credits but loses none. An advance
that passes one slot from 241 to 240 in use withholds nothing, because the
count is taken after the advance.

The reserve only delays credits. The parser follows Credits as in the
base block: a message that needs more slots than the parser holds credits
is sent as a rendezvous message if the parser holds at least one credit,
and otherwise the parser waits for the next return. With the reserve the
parser reaches these points while up to 8 slots of the ring are still
free, so it falls back to rendezvous messages, and waits, sooner than in
the base block. The reserve never lets the parser send where the base
block would make it wait. This use of the rendezvous fallback awaits the
approval of the receive parser's owner.

For protocol error code 1 the free slots are ``256 - U - W``, counted when
the block takes the header from its port. A header within the parser's
credits therefore always finds its slots, and a header beyond them is
rejected although the withheld slots of the ring are empty.

A reset of the block alone clears the reserve with the ring. The withheld
credits are not returned by themselves. The return of 256 after the
reset covers them, since the parser drops its credit count at the reset.

Host mode leaves the reserve unchanged. Credits that are withheld on
entry stay withheld through the flush, and are returned with the return
of the advance that brings the slots in use to 240 or fewer, which the
delivery of the flushed and matched messages brings about. Withheld
credits do not count as free for the ring-head cause of host mode. The
free slots of that cause are the parser's credits, 256 less the slots in
use and the withheld credits. The cause is therefore seen when the
message at the head is unmatched and the slots in use and withheld
credits together exceed 252, for the 16 cycles given in Host mode.

Reserved contexts
~~~~~~~~~~~~~~~~~

Contexts 0xFFF0 to 0xFFFF are kept for collective offload in the next
stepping. While the CONTROL bit ``reserve_contexts`` is 1, these contexts
are reserved, and an operation whose key has a reserved context does not
use the overflow and wildcard list. No list entry is a candidate for it,
and its store does not go to the list.

.. list-table:: CONTROL register in revision B
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - host_request
     - 0
     - as in the base block
   * - 1
     - reserve_contexts
     - 0
     - 1 reserves contexts 0xFFF0 to 0xFFFF
   * - 3:2
     - reserved
     - 0
     -
   * - 7:4
     - age_limit
     - 14
     - as in the base block
   * - 31:8
     - reserved
     - 0
     -

The bit is set in-band like the rest of CONTROL, by a configuration beat
with address 0, where it is ``hdr_data[17]``. Every write to CONTROL writes
it, and a write that sets host_request or age_limit must carry the value
of ``reserve_contexts`` that is to be kept.

.. list-table:: Operations in a reserved context
   :header-rows: 1

   * - Operation
     - Candidates
     - Miss
   * - message header
     - posted receives in the two ways of its bin, which are exact
     - stored as unexpected in a free way of its bin; with both ways in
       use, host mode starts and the header is spilled with age 0
   * - exact post
     - unexpected messages in the two ways of its bin
     - stored as posted in a free way of its bin; with both ways in use,
       host mode starts and the receive is returned with age 0
   * - wildcard post
     - none
     - host mode starts and the receive is returned with age 0

A header in a reserved context therefore matches only exact receives held
in its bin, and neither a wildcard receive nor a receive that overflowed
into the list. Where its bin is full it is not placed in the list but
starts host mode as a failed store (see Host mode), as if the list were
full.

A receive matches a message only if their contexts are equal, so a
message in a reserved context can be taken only by a receive in the same
context. A wildcard receive in another context passes over it in its
sweep of the unexpected messages, as in the base block, and the message
stays stored. A wildcard receive in a reserved context takes no message:
the best entry of its sweep, the list winner and the late candidate are
all discarded, and because it cannot be stored in the list, it is returned
with age 0 as the first completion of host mode. This is a failed store,
which takes its place among the returned receives by the rule in Order.
A header that arrives during the sweep and matches the receive is kept
as its late candidate whatever the bit, as in the base block. The bit is applied once, when the
final operation of the sweep decides, to the sweep's best entry, the list
winner and the late candidate alike. If the late candidate's store fails,
the receive is returned with age 0 as in the base block. Software should
not post wildcard receives in reserved contexts while the bit is set,
because each one starts host mode.

Software sets the bit in the configuration that follows a reset, before
any operation in a reserved context. It may write a new value later only
while the block holds no message or receive in a reserved context. A
write that changes the bit while such an operation is stored leaves the
order of the operations in reserved contexts unspecified from the write
until host mode has flushed the stores. An entry in a reserved context that went to
the list while the bit was 0 is not a candidate for any operation in a
reserved context while the bit is 1. It can therefore stay stored beside a
partner that it matches, and a later operation can take that partner
instead. No operation is lost and the block does not stall: every
operation still ends in a completion, or stays stored until host mode
hands it to the host. The block does not check for such entries when the
bit is written, to keep the change within the cell budget of its ECO. The
testbench writes the bit with operations in reserved contexts stored in
one directed run only, which checks just that nothing hangs and that
every operation is completed or returned.

A reset clears ``reserve_contexts`` to 0. After every reset of the block
the parser writes CONTROL again, with ``reserve_contexts`` and age_limit,
as its first header. The write needs no credit and may be sent in the
first cycle after the reset ends. The host posts no receive in a reserved
context until that write has taken effect, which it knows from the
completion of any header that the parser sent after the write.

A write of ``reserve_contexts`` takes effect in header order, like every
CONTROL write. The rule acts on each operation between its E1 and its
decision at E3 (Tiber-TMU plan, section Pipeline), and the write takes
effect one edge after the configuration header issues, at the same edge
as age_limit. Operations issue at least two edges apart. Apart from the
configuration header itself, the only operation in E1 to E3 at that edge
is the one issued just before the configuration header. Its decision is
registered at that edge with the old value, so no operation already in
the pipeline sees the change. A wildcard receive is the exception. Its rule is applied at the final operation of its sweep,
and headers, configuration headers among them, keep issuing during the
sweep. The receive therefore follows the value in force when the final
operation of its sweep issues.

The base block ignores bit 1 of the CONTROL value. Revision B reads it, as
``hdr_data[17]`` of a configuration beat. That input is already read in
the base block as bit 9 of the context of every message header. The
inputs that revision B leaves unread are therefore those of the base
block, ``hdr_data[127:110]``, ``cmd_data[7:4]`` and ``cmd_data[127:112]``.

Outcomes in revision B
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a header taken from the port at edge ``r - 2`` and a return at
       edge ``r``
     - the header's slots count in the return's decision
   * - a header taken from the port at edge ``r - 1`` or later and a
       return at edge ``r``
     - the header's slots do not count in the return's decision
   * - an advance that brings the slots in use to exactly 240
     - the return carries the passed slots and every withheld credit
   * - a write of ``reserve_contexts`` while a wildcard receive in a
       reserved context sweeps
     - the order is free: the receive is either returned with age 0 as
       the first completion of host mode, or handled as in the base block
   * - a write of ``reserve_contexts`` while an operation in a reserved
       context is stored
     - the order of the operations in reserved contexts is unspecified
       until host mode has flushed the stores (see Reserved contexts)

Revision C
----------

Revision C is revision B with one more CONTROL bit, ``credit_reserve``,
which turns the credit reserve of revision B on and off. The reserved
contexts act as in revision B whatever the value of the bit. Everything
that this section does not change is as described for revision B.

.. list-table:: CONTROL register in revision C
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - host_request
     - 0
     - as in the base block
   * - 1
     - reserve_contexts
     - 0
     - as in revision B
   * - 2
     - credit_reserve
     - 0
     - 1 turns on the credit reserve of revision B
   * - 3
     - reserved
     - 0
     -
   * - 7:4
     - age_limit
     - 14
     - as in the base block
   * - 31:8
     - reserved
     - 0
     -

The bit is written in-band like the rest of CONTROL, by a configuration
beat with address 0, where it is ``hdr_data[18]``. Every write loads every
field of CONTROL, so each write must carry the value of every field that
is to be kept. A write of 0x0 that is meant only to clear
``credit_reserve`` also clears ``reserve_contexts`` and makes age_limit
act as 4.

While the bit is 1 the credit reserve acts exactly as given in Credit
reserve. While the bit is 0 the block returns credits as the base block
does, from the first return that follows the write that cleared it (see
Timing of a write), and every slot that the head passes is returned at the
return edge of its advance. The counts ``P``, ``U`` and ``W`` and the
return edge are those of Credit reserve, and ``P + U + W = 256`` holds at
every edge from the return of 256 that follows a reset, whatever the bit
does. Protocol error code 1 and the ring-head cause of host mode count the
free slots as ``256 - U - W`` whatever the bit, as in Credit reserve.
``W`` is 0 while the bit is 0 only from the clearing return on (see
Timing of a write).

Timing of a write
~~~~~~~~~~~~~~~~~

A write of ``credit_reserve`` takes effect one edge after the
configuration header issues, in every mode, at the same edge as age_limit
and reserve_contexts. With that edge ``e``, every return up to edge
``e + 1`` follows the old value and every later return the new one. For a
write that clears the bit, the return at edge ``e + 2`` is called the
clearing return. A write transferred at edge ``t`` issues at edge
``t + 2`` and takes effect at edge ``t + 3`` when there is no
backpressure, no other header or command is waiting in the block and no
operation issues at edge ``t + 1``, so the return at edge ``t + 5`` is the
first that follows it. A step of a wildcard receive's sweep can issue at
edge ``t + 1``, and the write then takes effect one edge later. Headers
wait while host mode drains and flushes, and after a refused resume (see
Host mode). A write held there takes effect one edge after it
issues. The edge ``e`` is not seen at the ports. It is at least three edges
after the write's transfer, and before the completion of any header that
the parser sent after the write.

A write that clears the bit returns every withheld credit in the clearing
return, together with the slots that the head passes in that return, and
nothing stays withheld. With nothing withheld and no slot passed, the
clearing return is not made. At the clearing return ``W`` falls to 0,
``P`` rises by ``W + n`` and ``U`` falls by ``n``, where ``n`` is the
number of slots passed, so no credit is lost.

The withheld credits count as taken until the clearing return, although
the bit is 0 from edge ``e``. A header that the block takes from its port at edge
``e + 1`` therefore finds the bit at 0 and the withheld credits still
taken, and one taken at the edge of the clearing return finds them free.
A parser that keeps to its credits never meets this edge, because ``P``
rises by the withheld credits only at the clearing return.

A write that sets the bit takes no credit back. The returns that follow
it take the rule of the reserve, which builds up from the slots that
later advances pass while more than 240 slots are in use. A write that
sets the bit with more than 240 slots in use therefore withholds nothing
until the head next advances, as after a burst in revision B.

This is the behaviour that the least logic gives. The bit only gates the
reserve's threshold condition, so that a clearing write acts on the
returns as an advance to 240 slots in use does, and the free count follows
the returns. Holding the withheld credits until the next advance,
withholding at the write, or freeing them at the write would each need
state of its own.

A reset clears ``credit_reserve`` to 0 with the reserve, and the return
of 256 after the reset covers any credit withheld before it. After every
reset the parser writes CONTROL again as its first header, with every
field at the value that is to hold. The write needs no credit and may be
sent in the first cycle after the reset ends. Until it takes effect the
block returns credits as the base block does.

The base block and revision B ignore bit 2 of the CONTROL value.
Revision C reads it as ``hdr_data[18]`` of a configuration beat, an input
that the base block already reads as bit 10 of the context of every
message header, so the inputs left unread are those of the base block.

Outcomes in revision C
~~~~~~~~~~~~~~~~~~~~~~

With ``e`` the edge at which a write of ``credit_reserve`` takes effect:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write that clears the bit with ``W`` credits withheld
     - the return at edge ``e + 2`` carries the ``W`` credits and the
       slots passed at that edge, and nothing stays withheld
   * - a write that clears the bit and a return at edge ``e + 1`` or
       earlier
     - the return follows the reserve, and the credits that it withholds
       are returned at edge ``e + 2``
   * - a write that sets the bit and a return at edge ``e + 1`` or
       earlier
     - the return carries every passed slot
   * - a write that sets the bit and a return at edge ``e + 2`` or later
     - the return follows the reserve, from no credit withheld at the
       write
   * - a write that clears the bit with nothing withheld and no slot
       passed at edge ``e + 2``
     - no return
   * - a write that keeps the value of the bit
     - the returns do not change
   * - a reset with the bit at 1
     - the bit is 0 after the reset, and the return of 256 covers the
       withheld credits
   * - a write in the first cycle after a reset
     - takes effect as any other write, and the returns before it follow
       the base block

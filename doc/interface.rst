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
     -
   * - 159:144
     - age
     - age of the stored entry (see Order)
   * - 167:160
     - slot
     - first ring slot of the message
   * - 175:168
     - reserved
     -
   * - 183:176
     - error
     - protocol error code
   * - 255:184
     - reserved
     - zero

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

Each eager header is followed on ``pld_`` by the payload of that message,
in header order, and by no other. Its first byte is at byte ``offset`` of
the first beat, its bytes follow in order across beats, and the last beat
has ``pld_last`` set. A message of length ``L`` with offset ``o`` takes
``ceil((o + L) / 64)`` beats, and exactly one beat if ``L`` is 0. The block
frames messages by ``pld_last`` alone. Rendezvous and configuration
headers have no payload beats.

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
16-bit order counter, which advances on every store into it, and the
stored entry keeps the advanced value as its stamp, so the newest entry
has age 0. The age of an entry is the
counter minus its stamp, modulo 65,536. The oldest of several candidates
is the one with the greatest age. Ages are exact because host mode starts
before any live age can reach 32,768 (see Host mode). The age field of a
match completion is the age of the stored entry that was matched.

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
  for 16 cycles in which no header is waiting or in flight (where credits
  are withheld as a reserve, the withheld credits do not count as free);
- a configuration write with host_request set, outside host mode (in
  host mode it has no effect).

The operation whose store failed is the first completion of host mode:
a message is spilled and a receive returned, with age 0, and both count.
A wildcard receive that is searching while a header that it matches
fails to be stored is returned too, with age 0.

On entry the block finishes the operations already issued and issues no
other. It then flushes every stored entry: each unexpected message is
issued as a spilled completion and delivered with its payload, and each
posted receive is issued as a returned completion. Each flushed
completion gives the entry's age at the flush, so the host can restore
the order within each store. Headers and commands wait until the flush
has ended. If host mode starts while both stores and the list are empty,
no completion marks it, and the host learns of it from the first spilled
or returned completion that follows.

The flush takes the posted receives in the bins first, bin by bin, then
the unexpected messages in the bins, then the list. While ``cpl_ready``
stays high and at most four deliveries are owed (completions with the
payload bit whose last beat has not been taken), it issues one
completion every two cycles within each of these three parts, and four
cycles pass from the last completion of one part to the first of the
next (five from the posted receives to the list where no unexpected
message is in the bins). The completions of a flush of ``n`` entries in
all three parts thus span ``2n + 2`` cycles, so full stores (1,032
entries) are flushed in about 2.2 us. A low ``cpl_ready``, or more owed
deliveries, hold the flush back.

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
- The host then matches its own lists of spilled messages and returned
  receives against each other, oldest first: the flushed entries of each
  store by age (greatest first), then the rest in completion order, and
  sends a resume with the count. Because headers are held after the
  refusal, this count is final, and the resume is accepted.
- After an accepted resume the host first posts its remaining receives in
  their order, and matches every new receive against its own remaining
  messages before posting it, since those messages are older than any
  that the block then holds.
- Receives beyond what the stores can hold start host mode again as they
  are posted. No message is lost, but the host should keep in its own
  list the receives that would not fit.

Reset
-----

``rst_n`` may fall at any time. It is synchronised inside the block,
which is in reset from at most three cycles after ``rst_n`` falls until
at most four cycles after it rises. While the block is in reset every
ready and valid output is low, so no port accepts or offers a transfer,
and the ring, both stores, the list and every queue are emptied.

A reset of the block alone is a reset of its interfaces. Completions,
deliveries and credits in flight are lost. The parser must drop its
credit count and wait for the return of 256 credits, and must restart
payload framing at a message boundary: the first header after the
reset is a new message whose payload beats all follow it. The host must
treat every receive that it posted before the reset as returned. The
first cycle after the reset ends accepts a transfer on every input
interface.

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
     - operations already issued end normally; all later ones are
       handled in host mode after the flush

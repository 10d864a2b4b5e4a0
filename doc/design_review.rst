Tiber-TMU design review
=======================

The plan was reviewed before design work by working concrete cases
through it and recomputing its budgets. Every finding below was shown
with a failing case, and the specification was fixed as stated.
Findings 12 to 16 were found later in the revised specification.

Tests are runs of the top-level testbench, named by their plusargs. The
messages model and the pipeline model are the Murphi models run by
``make model``. Flow runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Wildcard receives W1 (older) and W2 both match headers H1 and H2,
       which issue two cycles apart. H2 picks W1 as its list winner
       before H1's removal of W1 is known, the removal mask then leaves it
       no candidate, and H2 is stored as unexpected while W2 stays
       posted.
     - high
     - The whole list match vector is registered at E1, and the winner is
       chosen between E1 and E2 with the previous operation's removal
       masked and its insert added by a direct key compare.
     - ``test=ordering``, pipeline model
   * - 2
     - An unexpected message in slot 0 is never received. Every later
       message is matched and released, but the head stays at slot 0, no
       credit returns and the parser stops with the tables nearly empty.
     - high
     - Host mode also starts when the message at the ring head is
       unmatched and the ring is short of slots. The flush spills that
       message and frees its slots.
     - ``test=host_ring``, messages model
   * - 3
     - With every message starting in bank 0, 192 B messages make bank 0
       serve four accesses in three cycles, and writer and reader settle
       at 0.75 rows a cycle (360 Gb/s). 320 B and 448 B messages give
       0.83 and 0.875.
     - high
     - Each message starts in the bank after the previous message's last
       row and carries its start bank, so the writer alternates banks on
       every row.
     - ``test=workload`` with 64 B, 192 B, 448 B and 512 B messages and
       rendezvous headers, its payload figure held to 480 Gb/s
   * - 4
     - A wildcard sweep that holds header issue for 256 cycles cuts the
       match rate to 52 to 206 M/s at one wildcard in 16 to 100
       operations. It also reads UMQ on the edge on which the previous
       header's insert writes it, so a bin swept before that insert
       misses a message that arrived ahead of the receive.
     - high
     - The sweep starts after the previous operation's write, uses only
       free UMQ read slots and bins with valid entries, and headers keep
       issuing. A header that misses during the sweep and matches the
       receive becomes a late candidate.
     - ``test=wildcard``, pipeline model, ``test=workload`` (match rate
       with wildcards present)
   * - 5
     - A header spilled just ahead of a resume on the header stream
       leaves the host holding a message younger than one still in UMQ,
       so the wrong message is matched. A post sent just after the resume
       is returned while its matching header then enters UMQ.
     - high
     - Host mode flushes both tables on entry. The resume travels on the
       command stream with the count of host-mode completions consumed,
       and is refused if the block has issued more.
     - messages model, ``test=host_list`` (refused and accepted resume
       with traffic in flight)
   * - 6
     - After a block reset in mid-traffic the block returns 256 credits
       to a parser that still holds 56, and the rest of an interrupted
       payload is framed as the next message's.
     - high
     - A block reset is a reset of its interfaces. The parser clears its
       credits and restarts framing at a message boundary, the host
       treats its posted receives as returned, and a return of 256
       credits always means an empty ring.
     - ``test=reset`` (mid-traffic, and an access in the first cycle
       after reset)
   * - 7
     - A wildcard receive stamped 0 and an exact receive posted 40,000
       inserts later are both stored when their message arrives, and the
       modulo compare picks the younger. A scrubber lag of up to 255
       inserts also lets a list entry that has just aliased beat an older
       bin entry.
     - medium
     - An entry whose age reaches the age limit (2^14 at most) starts
       host mode, which empties the tables, so every live age stays below
       2^15 and the compare is exact.
     - ``test=host_age``, pipeline model at a small stamp width
   * - 8
     - The kit's model of fakeram_256x128 ORs each write into an array
       that starts unknown, so reused ring rows and table entries read
       back wrong.
     - medium
     - The project's own model of the macro, with a plain overwrite, is
       named as its model. Valid flags are flops, so no SRAM needs
       initialising.
     - ``test=random,seed=1``, ``test=random,seed=2`` and
       ``test=backpressure`` on RTL and netlists, with slot and entry
       reuse
   * - 9
     - 60 mW of SRAMs over about 22,900 um2 draws 2.6 W/mm2. Fed at one
       point per bump, the band's drop scales to about 4.4% against the
       3% limit.
     - medium
     - Feed points along each M9 strap under each pad, denser M8 and M9
       over the band, and the band's drop derived in the plan (Tiber-TMU
       plan, Power and IR drop).
     - sign-off ir check
   * - 10
     - An SRAM clock offset of 60 ps set at SS shrinks at FF while the
       SRAMs' 50 ps input hold does not. Hold is then 10 to 40 ps short,
       which needs some 8,000 hold buffers.
     - medium
     - The SRAM branch arrives at least 80 ps before the mean register
       arrival at FF. The larger offset at SS is budgeted against the
       SRAM input setup paths.
     - placement runs (hold at FF and setup at SS on the SRAM pins, once
       the clock tree is built)
   * - 11
     - At about 390 cells an entry, the allowed 8 to 24 list entries move
       the cell count by about 3,100 either way, so a size chosen for the
       count alone can lengthen the list path for no function.
     - medium
     - Kept in part. The range and the planned 16 stay, and the size is
       set nearest 50,000 cells only as far as the list path meets timing
       at SS. The count is reported against the plan of 50,000 logic
       cells, which sign-off holds to 1.5 times, 75,000.
     - placement runs (first synthesis and placement)
   * - 12
     - The head message is unmatched and one to three slots are free.
       Host mode waits for a full ring, but the parser's next message
       needs more slots than are free, so the ring never fills and
       nothing moves.
     - high
     - Host mode also starts when the head message is unmatched and fewer
       than four slots are free.
     - ``test=host_ring``
   * - 13
     - Under steady header traffic the block spills more headers between
       the host's count and the arrival of its resume, so every resume is
       refused and host mode never ends.
     - high
     - After a refusal the block holds header issue until the next
       resume, so the host's next count is final.
     - ``test=host_list``, messages model
   * - 14
     - A receive for source 5 with any tag sweeps UMQ. Header H1 arrives
       during the sweep in a bin already swept and becomes a late
       candidate. The younger H2 arrives in a bin not yet swept and is
       found by the sweep. With late candidates losing to every sweep
       match, the receive takes H2.
     - high
     - Late candidates compete by age with the matches of the sweep and
       the list, and the oldest is taken.
     - ``test=wildcard``, pipeline model
   * - 15
     - On entering host mode the host pairs its spilled messages with
       returned receives at once, while the returns of posts it sent
       before noticing are still on their way. An older receive returned
       later is then paired out of order.
     - high
     - The host sends a resume with a stale count at once and matches
       nothing until the refusal arrives. The block issues the refusal
       only after the flush and after every return of a command sent
       ahead of the resume.
     - ``test=host_list``, messages model
   * - 16
     - A zero-length eager message has no defined payload framing. If
       the parser sends no beat while the block waits for ``pld_last``,
       or the reverse, every later payload is framed against the wrong
       header.
     - medium
     - Exactly one beat with ``pld_last`` on ``pld_`` and one beat of
       zeros with ``dlv_last`` on ``dlv_``. The message takes one row,
       in its start bank, and one slot.
     - ``test=errors``

Revision B
----------

The section Revision B of the Tiber-TMU interface, with the credit reserve
and the reserved contexts, was reviewed in the same way against the
requirements before its RTL patches were written. Each finding below was
shown with a failing case, and the section was fixed as stated. U is the
slots in use, W the withheld credits and P the parser's credits. Tests are
runs of the revision B testbench. The credit check at every edge compares
each return with the rule and holds P + U + W to 256 and W to at most 8 in
every run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - From 240 slots in use with the head message unmatched, four
       4-slot eager headers take the ring to 256 before any advance. No
       credit is withheld, while the requirement asks for 8 withheld as
       long as more than 240 slots are in use.
     - high
     - Kept as a build-up, because a returned credit cannot be taken
       back. The reserve is built from later head advances and meets the
       requirement from the first 8 slots that the head passes above 240.
       The specification states the departure and its reason.
     - ``test=reserve`` (burst from 240: no return, a fifth header
       rejected with code 1)
   * - 2
     - At 248 slots in use with 8 credits withheld the parser holds no
       credit and cannot send even a rendezvous message, yet the section
       said that the parser sends eager-sized messages as rendezvous
       instead of waiting.
     - medium
     - The section says that the reserve only delays credits. The parser
       falls back to rendezvous with one to three credits and waits with
       none, as in the base block, and reaches both sooner.
     - ``test=reserve`` (an eager message sent as rendezvous with the
       reserve held, nothing sent at zero credits until the next return)
   * - 3
     - At 248 slots in use, 8 withheld and no parser credit, a one-slot
       rendezvous header could be taken into the withheld slots or
       rejected with code 1.
     - medium
     - The free slots of code 1 are 256 - U - W.
     - ``test=reserve`` (overdraw with 8 withheld, and with none
       withheld)
   * - 4
     - From 241 slots in use and 8 withheld, a 4-slot header accepted in
       the cycle of a 2-slot advance gives a count of 2 if it is counted
       and 10 if not, and the advance could fall anywhere within four
       cycles of the delivery.
     - medium
     - The return is made four edges after the last ``dlv_`` transfer
       that frees the head, and counts the headers that the block took
       from its port two edges before the return, which ``hdr_ready``
       shows.
     - ``test=reserve`` (a header offered at every offset around a
       return), credit check
   * - 5
     - Between an advance of 20 slots and its return the passed slots
       were both withheld credits, above 8, and outside the sum
       P + U + W = 256.
     - low
     - W is the reserve that the rule keeps, at most 8, and passed slots
       leave U at the return edge of their advance.
     - credit check in every run
   * - 6
     - A credit withheld at 241 slots in use is returned only when the
       slots in use fall to 240, later than the base bound of four cycles
       from the delivery.
     - low
     - The bound holds for the credits returned at once. A withheld credit
       is returned with the return of the advance that brings the slots in
       use to 240 or fewer.
     - ``test=reserve`` (240 and 241 back and forth), credit check
   * - 7
     - Host mode starts at 245 slots in use with 8 withheld. A 4-slot
       advance to 241 and a 1-slot advance to 240 follow, and one sentence
       gave the second return a count of 9, another a count of 1.
     - low
     - Both places name the return of the advance that brings the slots
       in use to 240 or fewer.
     - ``test=reserve`` (host mode with withheld credits)
   * - 8
     - A header in context 0xFFF3 is stored in the list while the bit is
       0, and the bit is then set. An exact post of the same key is stored
       as posted beside it, and later operations take the two out of
       order.
     - high
     - None in the block. The bit is set in the configuration after a
       reset, before any operation in a reserved context, and a write
       that changes it with such an operation stored leaves their order
       unspecified until host mode flushes the stores. Starting host mode
       when the bit rises with such entries in the list would cost about
       40 cells and was not taken, to keep the ECO within its cell budget.
     - ``test=reserved_context`` (the one section that writes the bit
       with entries stored: no hang, every operation completed or
       returned)
   * - 9
     - A header that matches a sweeping wildcard receive in 0xFFF3
       arrives while the bit is 1, and the bit is cleared before the
       final operation. Whether the header is a late candidate decided
       between a match and two partners left stored.
     - medium
     - The late candidate is kept whatever the bit, and the bit is
       applied once, at the final operation, to the sweep's best entry,
       the list winner and the late candidate alike.
     - ``test=reserved_context`` (bit cleared and set during a sweep)
   * - 10
     - A write of the bit during the sweep of a wildcard receive in a
       reserved context returns the receive or lets it match, depending on
       internal timing that no port shows.
     - medium
     - A row of the outcomes of revision B states that the order is free
       and gives both outcomes.
     - ``test=reserved_context`` (either outcome accepted, any other
       refused)
   * - 11
     - The timing argument for the write named the operation issued before
       the configuration header as the only one in E1 to E3, but the
       configuration header itself is in E1.
     - low
     - Wording corrected. The argument holds.
     - ``test=reserved_context`` (a write between reserved-context
       headers issued back to back)
   * - 12
     - A reset with the bit at 1 clears it. A wildcard receive posted in
       0xFFF3 before the parser writes CONTROL again goes to the list, and
       a matching header after the write is stored beside it.
     - low
     - After every reset the parser writes CONTROL as its first header,
       and the host posts no receive in a reserved context until a
       completion of a later header shows the write in effect.
     - ``test=reserved_context`` (reset in mid-traffic with the bit at 1,
       the write in the first cycle after the reset ends)

Revision C
----------

The section Revision C of the Tiber-TMU interface, with the switch of the
credit reserve by CONTROL bit 2, was reviewed against the final RTL of
revision C, which a metal-only change implements as it stands. Each
finding below was shown with a failing case, and the specification, the
integration guide or the testbench was fixed as stated, never the RTL. U,
W and P are as in revision B, ``t`` is the edge of a CONTROL write's
transfer and ``e`` the edge at which it takes effect. Tests are runs of the
revision C testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With U = 248, W = 8 and P = 0, a clearing write takes effect at
       ``e``. A 4-slot eager header taken from the port at ``e`` or
       ``e + 1`` gets protocol error code 1, where the section counted
       ``256 - U`` = 8 free slots while the bit is 0. The section also said
       that no credit is withheld while the bit is 0, and elsewhere that W
       falls to 0 only at ``e + 2``.
     - medium
     - Code 1 and the ring-head cause count ``256 - U - W`` whatever the
       bit, and W is 0 with the bit at 0 only from the clearing return at
       ``e + 2``. Edge ``e + 1`` is named as the one edge at which the bit
       is 0 and the withheld credits still count as taken. The testbench
       judges a header sent beyond the parser's credits on the free slots
       at the edge that takes it from the port.
     - ``test=credit_reserve`` (a header taken at ``e + 1`` is rejected,
       the same header one edge later accepted), run revc-bench-02
   * - 2
     - W = 8 and the advance of the clearing return passes one 4-slot
       message. ``crd_count`` is 12, P rises by 12 and U falls by 4, where
       the section gave a rise of 8 and no change in U.
     - low
     - At the clearing return W falls to 0, P rises by W + n and U falls
       by n, n being the slots passed.
     - credit check in every run
   * - 3
     - Between a reset and the return of 256, P = U = W = 0, while the
       section held P + U + W = 256 at every edge. The integration guide
       said the same.
     - low
     - The sum holds from the return of 256 that follows a reset,
       whatever the bit does, as in revision B. The integration guide
       now says so too.
     - credit check in every run, which counts the ring as full until
       that return
   * - 4
     - In host mode with no refused resume, a clearing write is issued at
       once, as every header is. The section said that headers wait
       throughout host mode and that a write sent then takes effect when
       it issues, one edge earlier than the rule it gives first.
     - low
     - Headers wait while host mode drains and flushes and after a
       refused resume, and a write held there takes effect one edge after
       it issues, as in every mode.
     - ``test=credit_reserve`` (a clearing write held while host mode
       drains and flushes, and after a refused resume), run revc-bench-03
   * - 5
     - A CONTROL write is transferred at ``t`` while a wildcard receive
       sweeps. A sweep step issues at ``t + 1``, the write at ``t + 3``,
       and the first return to follow it is at ``t + 6``, where the section
       gave ``t + 5`` with no header or command waiting.
     - low
     - The edges ``t + 2`` and ``t + 3`` are stated for no operation
       issued at ``t + 1`` as well, and a sweep step is named as one that
       delays the write by one edge. The bound of at least three edges
       holds.
     - ``test=credit_reserve`` (two clearing writes during a sweep, one
       of them an edge late), run revc-bench-03
   * - 6
     - The parser turns the reserve off with CONTROL value 0x0. age_limit
       then acts as 4, so host mode starts at age 16, and
       ``reserve_contexts`` is cleared while entries in reserved contexts
       may be stored. Neither revision's rule asked a write of
       ``credit_reserve`` to carry the other fields.
     - low
     - One rule in revision C and in the integration guide: every write
       loads every field of CONTROL and must carry every field that is to
       be kept. Revision B's sentence in Reserved contexts is unchanged.
     - none; the testbench builds every CONTROL value from all its fields
   * - 7
     - ``t + 5`` was given twice, and ``e + 2`` in the timing, the
       clearing paragraph and the setting paragraph.
     - low
     - Each is given once, in Timing of a write, where the return at
       ``e + 2`` after a clearing write is named the clearing return. The
       outcomes table repeats them by design, as in revision B.
     - none (wording)
   * - 8
     - Checked, not a fault. With the bit at 0 the ring-head cause reads
       the ring manager's free count, which follows the credit pointer
       and lags the base block's count by one edge after each advance, so
       host mode might start at another cycle than in the base block.
     - none
     - None needed. The lag can only hold the stall condition high for
       one more cycle, right after the head advances onto an unmatched
       message. A stall ends only by a claim, timed as in the base block,
       and the extra cycle joins a stall run only if a header is allocated
       at the next edge, which restarts the 16-cycle count. Nothing at the
       ports shows the lag, and the specification does not state it.
     - A differential simulation against the base block in a harness
       outside the repository, not a run of this project: 6 seeds of
       230,000 cycles, every port matched on every cycle. No project run
       covers it.

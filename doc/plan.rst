Tiber-TMU plan
==============

Tiber-TMU is the MPI tag-matching unit of one port of a 400G network
adapter. It matches message headers from the receive parser against
receives posted by the host queue engine, holds eager payloads in a 32 KB
ring until they are matched, and passes completions and payloads to the
host DMA path. It is one flat ASAP7 block, ``tmu``, clocked at 937.5 MHz,
with about 50,000 standard cells and twelve fakeram_256x128 SRAMs.

This plan and the Tiber-TMU interface together are the block's
specification. The interface gives the ports, the record fields and every
behaviour seen at the ports. This plan gives the design behind them and
derives its sizes and margins. Figures that must come from a run are
marked as estimates, with the run that will replace them.

Units
-----

Every unit is one module in one file. The SRAMs, the clock gates and the
reset synchroniser are used only through their wrappers.

====================  ========================================================
Module                Function
====================  ========================================================
``tmu``               top level, port registers, reset distribution
``tmu_hdr_ingress``   header port register and skid, classification, bin hash,
                      slot allocation and start bank, configuration decode,
                      protocol errors
``tmu_cmd_ingress``   command port register and skid, bin hash
``tmu_match_engine``  issue, table pipeline, bypass, decision, order stamps,
                      scrubber, wildcard sweep, host mode
``tmu_match_table``   the two ways of one table, with their valid flags in flops
``tmu_match_list``    the overflow and wildcard list of ``LIST_ENTRIES`` flop
                      entries, masked compare, oldest select
``tmu_ring_writer``   byte aligner, row writes, rendezvous descriptor rows,
                      discard of rejected payload
``tmu_ring_bank``     one 512-bit ring bank of four SRAMs
``tmu_ring_manager``  slot bitmaps, tail and free count, head advance, credits
``tmu_delivery``      read scheduling against the writer, bank select, ``dlv_``
                      skid, slot release
``tmu_completion``    completion queue, record format, ``cpl_`` skid, delivery
                      requests
wrappers              ``tmu_sram_256x128`` (SRAM), ``tmu_clock_gate``
                      (integrated clock gate), ``tmu_reset_sync`` (two-flop
                      synchroniser), ``tmu_skid`` (two-entry skid buffer)
====================  ========================================================

Every port is registered next to its pin, with nothing between pin and
flop other than the port buffer. Ready outputs come from flops, and ready
inputs load only flop enables, through the two-entry skid buffers. The
record types between units and the bin hash are defined in the RTL
package ``tmu_pkg``.

The SRAM's own simulation model in the kit ORs each write into the array.
The project therefore keeps its own model of fakeram_256x128, with the
same pins and a plain overwrite, and names it as the macro's model. Table
valid flags are flops and ring rows are always written before they are
read, so no SRAM is ever initialised.

Match engine
------------

Tables and list
~~~~~~~~~~~~~~~

A key is 72 bits (context 16, source 24, tag 32). One hash maps a key to
one of 256 bins for both tables. The posted-receive table (PRQ) and the
unexpected-message table (UMQ) each have two ways of 256 entries, one SRAM
per way, 128 bits per entry. An entry holds the key, a 16-bit order stamp
and the payload reference, which is the receive handle in PRQ and the
first slot, start bank, length and kind in UMQ. The valid flags of all
1,024 entries are flops, so a reset empties both tables in one cycle.

The list holds receives with any_source or any_tag, which cannot be
hashed, and entries of either table whose bin has both ways valid. Each
list entry carries its table, its key, its wildcard flags, its stamp and
its payload reference.

Operations
~~~~~~~~~~

Operations are serialised, one issued every second cycle. When both the
header and the command queue hold an operation, issue alternates between
them. A header searches PRQ and a post command searches UMQ. The
candidates are both ways of the key's bin and every list entry of the
searched table whose key matches under its wildcard flags. The oldest
candidate wins and is removed. On a miss the operation inserts itself
into the other table, into a free way of its bin, else into a free list
entry. Configuration writes, resumes and protocol errors are operations
too, so each takes effect in the order of its own stream.

Issue also stops while the completion queue of 16 records has room for
fewer than ten, which is how backpressure on ``cpl_ready``, and on
deliveries owed, reaches the engine.

Pipeline
~~~~~~~~

An operation takes five edges, E0 to E4.

====  ======================================================================
Edge  Registered at this edge
====  ======================================================================
E0    issue register (operation, key, bin), which drives the address of the
      searched table's SRAMs
E1    SRAM read of both ways of the bin, and the list match vector (one bit
      per entry) computed from the key between E0 and E1
E2    read data, in the channel between the two ways, and the list winner
E3    decision and completion request, after the way compare, the bypass
      and the oldest select of three candidates (way 0, way 1, list winner)
E4    SRAM write of an insert, valid flags and list changes, and the
      completion in the ``cpl_`` output register where the completion queue
      is empty
====  ======================================================================

Counted from an operation's E0, reads of the tables fall on odd edges
and writes on even edges. Operations issue two edges apart, so this holds
for every operation in flight, and each single-port SRAM sees at most one
access per edge. An idle engine may start the cadence on any edge.

Operation N+1 reads its bin at the edge of operation N's E3, one edge
before operation N writes. Its E3 therefore bypasses operation N's
decision into its ways when both use the same table and bin, so that an
insert by N appears as a valid way and a removal by N as an invalid one.

The list winner cannot wait for operation N's write either. Operation N's
decision is registered at operation N+1's E1, so operation N+1 registers
its whole match vector at E1 and chooses its list winner between E1 and
E2 from that vector, with operation N's removal masked out and operation
N's list insert added by a direct compare of its key. Choosing the winner
before the mask would lose the runner-up whenever N removes the winner
(Tiber-TMU design review, finding 1).

Every search reads one table only, so the other table's read slot at each
E1 is free. A scrubber uses it to read the next bin of that table, and
the sweep below uses the free UMQ slots while it runs.

Order stamps and ageing
~~~~~~~~~~~~~~~~~~~~~~~

Each table has a 16-bit order counter that advances on every insert into
it and on every insert into it that fails, and the stamp of an entry is
the counter's value after its insert (Tiber-TMU interface, Order, gives
every case). Ages compare exactly while every live age is below 2^15. Every read of a bin, whether by a search, the scrubber or the
sweep, checks the ages of its valid entries against the age limit of the
CONTROL register. List entries are checked every cycle. An entry whose
age reaches the limit starts host mode, which empties the tables.

An insert into a table comes from an operation that searched the other
table, which leaves this table's read slot free for the scrubber. The
scrubber therefore visits every bin within 256 inserts into its table,
and a sweep can delay it by at most one pass of 256 read slots. At the
largest limit of 2^14 no live age can pass 2^14 + 512, well below 2^15.

Wildcard sweep
~~~~~~~~~~~~~~

A post command with any_source or any_tag cannot be hashed, so it sweeps
UMQ instead. It starts after the write of the operation issued before it,
so that the sweep sees every message stored ahead of the receive. It
reads one bin in each free UMQ read slot, visiting only bins with a valid
flag set, and compares both ways against the receive's key under its
flags. The list's UMQ entries are compared as in any search. Commands
behind the wildcard wait, and headers keep issuing.

A header that misses PRQ during the sweep is stored in UMQ as usual. If
it also matches the sweeping receive, it is kept as a late candidate,
whether its bin has been swept or not. At the end of the sweep the oldest
of the sweep's best match, the list's best match and the late candidates
wins by age and is removed. A late candidate must not simply lose to
every message that the sweep found, because a header stored in a bin
that was already swept can be older than one stored in a bin that was
not. If nothing matches, the receive enters the list as a PRQ entry.

Host mode
~~~~~~~~~

The engine never waits for table space, ring space or stamp range. It
hands matching to the host instead. The causes, the flush, the counted
resume and the host's obligations are given in Tiber-TMU interface, Host
mode. The engine runs the following states.

==========  ========  =============  =========================================
State       Headers   Post commands  Left when
==========  ========  =============  =========================================
matching    matched   matched        a cause is seen, to draining
draining    held      held           the operations already issued have ended,
                                     to flushing
flushing    held      held           every table and list entry has been
                                     issued as spilled or returned, to host
host        spilled   returned       a resume, to matching if its count
                                     equals the block's count, else to refused
refused     held      returned       a resume with an equal count, to matching
==========  ========  =============  =========================================

The causes are detected where their data lives. The decision stage sees
an insert that finds both ways valid and the list full. The age checks
above see the age limit. The ring manager flags an unmatched message at
the ring head while fewer than four slots are free, four being the slots
of the largest eager message. A configuration write with host_request set
is decoded in header order.

The count starts at zero on entry and counts every spilled and returned
completion issued from then on, the flush included. Holding headers after
a refusal makes the host's next count final. Without it, steady header
traffic would make every resume stale and host mode would never end.

Ring
----

Slots and banks
~~~~~~~~~~~~~~~

The ring has 256 slots of 128 B. Slot s is row s of bank 0 and row s of
bank 1, and each bank is four SRAMs side by side, which makes one 512-bit
row. Header ingress allocates slots at the tail in header order and gives
each message its first slot and its start bank. The start bank is the
bank after the previous message's last row, so the rows written by the
writer alternate banks whatever the message lengths. The row and slot
counts of a message and the place of each row are given in Tiber-TMU
interface, The ring. A zero-length eager message has exactly one payload
beat, with ``pld_last``, and takes one row, in its start bank, and one
slot. It is delivered as one beat of zeros with ``dlv_last``.

Writer
~~~~~~

The writer takes each message's slot and start bank from header ingress
before its payload. It rotates every payload beat by the message's
offset, so that byte 0 of the message lands at byte 0 of its first row,
and keeps the rest of the beat for the next row. It writes one row a
cycle, alternating banks. A rendezvous message writes its descriptor as
its single row. The payload of a rejected eager header is read and
dropped up to ``pld_last``.

Delivery
~~~~~~~~

A matched or spilled message is read out behind its completion, in
completion order, one row a cycle. The reader reads only the bank that
the writer is not using in that cycle, and the writer always has
priority. The rows of a message alternate banks, as do the writer's, so
once the reader is in phase with the writer both move one row a cycle.
The reader loses at most one cycle each time the writer starts after a
pause. The bank select in each ring channel picks the row from the bank
that was read, and the row goes to the ``dlv_`` skid.

Release, head advance and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring manager keeps 256-bit bitmaps of the allocated slots, of the
slots whose rows are written and of the slots claimed by a completion. A
message's slots are released, that is cleared from the allocated map,
when its last beat has been transferred on ``dlv_``. The ring head
advances in one cycle past every released slot, by a masked
find-first over 256 bits from the head and an encode, and the number of
slots passed is returned as one credit return (see Tiber-TMU interface,
Credits). Since 256 slots can pass at once, ``crd_count`` has 9 bits.
After a reset the manager returns all 256 credits at once.

Latency and throughput
----------------------

Without contention the completion of a header can be transferred 7
cycles after the header. Counted from the header's transfer at edge 0,
in the edge convention of the Tiber-TMU interface:

=============  ==============================================
Edge           Registered at this edge
=============  ==============================================
0              ``hdr_`` port register (the transfer)
1              header operation queue (classification, hash)
2 to 5         E0 to E3, with the completion request at E3
6              ``cpl_`` output register, ``cpl_valid`` high
7              the completion's transfer, at the earliest
=============  ==============================================

The 7 cycles hold only if an operation that enters an empty header queue
issues at the next edge, and the completion queue is empty, so that the
completion passes it in the same cycle.

One operation every two cycles gives 937.5 / 2 = 468.75 million
operations per second. One 512-bit row a cycle in and out gives
937.5 MHz x 512 b = 480 Gb/s, which is 400 Gb/s plus 20% for the header
beats. Each SRAM is single-port, so the rate holds only if the writer and
the reader never need one bank in the same cycle. The start-bank rule
makes the writer alternate banks on every row, so each bank is free for
the reader every other cycle. Had every message started in bank 0, a
192 B message (three rows) would write bank 0 twice in three cycles, the
reader would need it twice more, and both streams would settle at 0.75
rows a cycle, 360 Gb/s (Tiber-TMU design review, finding 3).

Clocks, reset and modes
-----------------------

``clk`` is the block's only clock. There are no other clocks and no
crossings other than the reset input.

==========  =======================  ============  ==========================
Mode        ``clk`` period           ``scan_en``   Timed
==========  =======================  ============  ==========================
``func``    1,066.67 ps (937.5 MHz)  0             every register, SRAM and
                                                   port path, at SS and FF
``shift``   10 ns (100 MHz)          timed         scan chains, clock gates,
                                                   ``scan_en`` to every SE
                                                   and TE pin, capture
                                                   through D
==========  =======================  ============  ==========================

In ``shift`` the constraints leave ``scan_en`` free with the 2 ns budget
of the other test ports, so its net to every scan flop and clock gate is
timed, and so are the capture paths through D at the test clock.

``rst_n`` may fall at any time. It enters the two-flop synchroniser
``tmu_reset_sync``, whose output is distributed as a synchronous reset
with one pipeline register per unit. The timing of entry and exit, and
what a reset means to the neighbours, are given in Tiber-TMU interface,
Reset. The synchroniser's first flop is the only asynchronous endpoint,
and it carries a maximum delay without a hold check.

Scan and clock gating
---------------------

Every flop is a scan flop (SDFH, with QN only and no asynchronous reset),
so the chains invert. The flops are stitched into 16 chains of
equal length by location after placement, from ``scan_in[i]`` to
``scan_out[i]`` on the south edge. Once the clock tree is built, each
chain keeps its flops but is restitched one clock leaf at a time: the
flops of a leaf follow each other, and the leaves follow the chain's
strip north and back south. A link inside a leaf shares the whole clock
path of its two flops, so the derates cancel on it, while a link between
two leaves sees the derates on both branches and takes hold buffers. The
16 chains have about 1,950 links between leaves out of 16,020. No chain
ends on the synchroniser's first flop. Clock gates are the kit's integrated clock gates behind
``tmu_clock_gate``, one for each enable found in synthesis, with the test
enable tied to ``scan_en`` so that every flop shifts. Flops and clock
cells use LVT, and SLVT is held below 25% of the cells.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The core is sized from the cell area, the macro area and a starting
utilisation of 46%, which is low because the block is wire-bound and
carries macros. The outline is about 1.8:1 with north the long edge.

.. code-block:: text

   macros   12 x 16.72 um x 84 um             = 16,854 um2
   cells    estimate                          ~  7,000 um2
   core     (16,854 + 7,000) / 0.46           = 51,860 um2
   height   sqrt(51,860 / 1.8)                ~    170 um
   width    1.8 x 170                         ~    306 um

The first estimate is therefore a core of about 306 x 170 um, rounded to
whole rows of 0.27 um and sites of 0.054 um, and a die with four rows
(1.08 um) more on every side for the pins, about 308 x 172 um.

The frozen netlist (synthesis of the RTL at RTL freeze, with 8 list
entries) replaces the estimate:

.. code-block:: text

   cells    synthesis, scan flops swapped in   =  9,856 um2
   core     (16,854 + 9,856) / 0.46            = 58,067 um2
   height   sqrt(58,067 / 1.8), whole rows     = 179.55 um
   width    58,067 / 179.55, whole sites       = 323.41 um

The width is 5,989 sites (323.406 um) and the height 665 rows (179.55 um),
1.80:1. With 1.08 um on every side the die is 325.566 x 181.71 um
(59,159 um2). The outline is frozen at these figures: the floorplan takes
them as fixed numbers and no longer derives them from the netlist, so that
a later change of the netlist, such as an ECO, cannot move the outline,
pins or macros. The floorplan reports the utilisation that the netlist
gives inside it (46.4% for the frozen netlist).

Macro band
~~~~~~~~~~

The twelve SRAMs stand upright along the south edge in six facing pairs.
All 267 signal pins of fakeram_256x128 are on one long edge, on M4 at a
pitch of 0.288 um, with the read data in the south half, the write data
above it and the address, enables and clock at the north end. In each
pair the west macro is mirrored, so both pin edges face the channel
between them. West to east the pairs are the two PRQ ways, the two UMQ
ways, and ring slices 0 to 3, each slice pairing bank 0 and bank 1 of the
same 128 bits. This follows the pin order: the tables lie under the
header and command pins, and the ring slices between the payload pins
and the delivery pins.

Each channel holds its pair's input registers (address, enables and
write data), its read registers, and the way compare (tables) or the
bank select (ring). The pins arrive at about two a row of 0.27 um, one
from each macro, and each needs its register, its bit of compare or
select logic and some buffering within a few microns. That is about
4.5 um of cells a row (two scan flops of 1.35 um, about 1 um of logic
and 1 um of buffers), and 12 um leaves about 60% of the channel for
repair and for the escape of the 534 pins. The channel gives 250 M5 and
187 M7 tracks, but long vertical wires can run over the macros as well,
since they obstruct only M1 to M4, so the width is set by cells rather
than tracks.

.. code-block:: text

   pair     16.72 + 12 + 16.72                 = 45.44 um
   band     6 x 45.44                          = 272.64 um
   spaces   4 x 2.0 um between neighbouring pairs, no rows
   gap      323.41 - 272.64 - 8.0              = 42.77 um

The band starts at the core's west edge and ends at its east edge, and
the 2 um macro halos fill the spaces between pairs. The remaining 42.8 um
of the frozen core's width is the gap between the UMQ pair and ring
slice 0. It holds the clock trunk and the south pins (``clk``, ``rst_n``,
``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``), with the reset
synchroniser and the scan port buffers next to them. The band is 84 um
tall and 272.6 x 84 = 22,900 um2 of macros and channels.

The north 179.55 - 84 = 95.55 um holds the port registers along the pin
field, the ingress units and their queues, the list, the aligner, the
ring manager and the completion and delivery units.

Pin field
~~~~~~~~~

The north edge carries 1,686 pins in the transport engine's frozen order,
west to east, LSB first within a bus. The kit's technology LEF gives a
pitch of 0.048 um on M5 and 0.064 um on M7, both vertical.

=========  =====  ==========  ==========  ============  ==========
Interface  Pins   M5 pitch    M7 pitch    Planned span  From x
=========  =====  ==========  ==========  ============  ==========
``hdr_``   258    12.4 um     16.5 um     45.9 um       3.0 um
``cmd_``   130    6.2 um      8.3 um      23.1 um       48.9 um
``pld_``   515    24.7 um     33.0 um     91.7 um       72.1 um
``crd_``   10     0.5 um      0.6 um      1.8 um        163.7 um
``cpl_``   258    12.4 um     16.5 um     45.9 um       165.5 um
``dlv_``   515    24.7 um     33.0 um     91.7 um       211.4 um
total      1,686  80.9 um     107.9 um    300.1 um
=========  =====  ==========  ==========  ============  ==========

On one layer at its minimum pitch the field would need 81 um on M5 or
108 um on M7, so the 306 um edge is not pin-limited. The pins are instead
spread over 300 um at a pitch of 0.178 um, alternating between M5 and M7,
each on the nearest track of its layer. Neighbours on one layer are then
at least six M5 or four M7 tracks apart, which leaves tracks for the
escape into the north band. The positions above are from the core's west
edge, and the pitch follows the final core width.

Routing layers and grid
~~~~~~~~~~~~~~~~~~~~~~~

Signals and clocks route on M1 to M7. M8 and M9 carry power only. The
grid uses M1 and M2 rails, M5 and M6 straps, and M8 (horizontal) and M9
(vertical) straps, which are the block's supply pins. The macros' M4
supply pins are reached by M5 straps over the macros. The M8 and M9
straps are 1.6 um wide, each rail with one every 10 um over the block and
one every 5 um over the macro band (see Power and IR drop).

Two rules of the kit's deck shape the vias. The M1 rail is joined to an
M2 rail of the same width along its whole length, because a V1 cut whose
M2 ends less than 5 nm past it needs 30 nm to the corner of any other V1
cut, which a signal via next to a short rail via does not keep. The stacks
from M5 to M8 have five rows of cuts at a 114 nm pitch, because M6 may be
at most 640 nm wide and a stack as wide as the 1.6 um M8 strap leaves an
M6 pad of 1.54 um.

Clocking
--------

The clock enters at the south edge in the macro band's gap, and its trunk
runs north through the gap to the centre of the north band, where the
register tree begins. Besides the register tree, the trunk feeds two
branches:

- The port registers along the pin field have a balanced branch, since
  their port budgets count from the mean clock arrival and their
  arrivals must stay near it.
- The SRAM clock pins are taken off the register tree. Their branch taps
  the trunk at the top of the gap and runs along the north side of the
  band to the clock pins at the north end of the six channels.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAMs need 50 ps of input hold at every corner, since their only
view is the typical one, while the registers that drive them are fast at
FF. The hold is met by skew, with the SRAM branch arriving early, rather
than by buffers on thousands of inputs. At FF, for a register launching
into an SRAM input:

.. code-block:: text

   SRAM input hold (typical view)                          50 ps
   hold uncertainty                                        +8 ps
   OCV, 5% on about 160 ps of clock path below the split   +8 ps
   earliest launching register before the mean            +20 ps
   fastest clock to Q of the launching flop               -27 ps
   offset needed                                          ~60 ps

The SRAM branch therefore arrives at least 80 ps before the mean register
arrival at FF, which leaves about 20 ps for these estimates. The offset
comes from buffer delay, so it roughly doubles at SS, to about 160 ps.
At SS the SRAM is timed with its typical figures and a 10% derate, so
its setup is taken as 55 ps and its clock to output as 240 ps.

===============================================  =======================
Path at SS                                       Left for wire and logic
===============================================  =======================
issue register to SRAM address (E0 to E1)        about 700 ps
decision register to SRAM write data (E3 to E4)  about 700 ps
ring writer row register to SRAM write data      about 700 ps
SRAM read to read register (E1 to E2)            about 870 ps
===============================================  =======================

For the input paths the figure is
(1,067 - 160 offset - 32 - 55 setup - 15 clock derate) / 1.05 - 60 for
the clock to Q. For the read path it is
(1,067 + 160 - 240 - 32 - 15 - 25 setup) / 1.05.

The offset costs each SRAM input path 160 ps of a budget that needs only
wire from registers in the north band (address) or a short select (write
data), about 150 ps at the farthest ring slice. The read paths gain the
same 160 ps, since the read data leaves the SRAM earlier. All SRAM
figures rest on its typical view and are estimates. The placed and
routed runs give hold at FF and setup at SS on the SRAM pins.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

The port budgets are the specification's limits. They count from the
mean clock arrival at the registers, at SS with 5% derate. The clock
latency is estimated at about 300 ps at SS, so its 5% derate costs about
15 ps. The clock tree run replaces that figure.

=====================  ======  ===========  ===========  ===========
Port                   Budget  Remaining    Input        Output
=====================  ======  ===========  ===========  ===========
``hdr_``, ``pld_``     480     555          490          454
``cmd_``               530     505          443          407
``crd_`` (output)      530     505                       407
``cpl_``               430     605          538          502
``dlv_``               480     555          490          454
=====================  ======  ===========  ===========  ===========

All figures are in ps. Remaining is 1,067 - budget - 32. Input is
(remaining - 15 - 25 setup) / 1.05, and output is
(remaining - 15) / 1.05 - 60, the 60 being the port register's clock
to Q.

The last two columns are what is left for the pin-to-register wire and
the port buffer. A port register placed within 20 um of its pin needs
less than 50 ps of that, so the port paths have large margins and the
registers can follow the pin field freely. For hold, with a minimum
delay of 0, the pin wire and the port buffer must cover the 8 ps hold
uncertainty, the register's hold time and however late its clock
arrives against the mean, with the late derate on that clock and the
early one on the mean. At FF this is about 45 ps:

.. code-block:: text

   late derate on the register clock, 5% of ~220 ps        11 ps
   early derate on the mean reference, 5% of ~215 ps       11 ps
   register clock behind the mean, clock gate branch      ~10 ps
   hold time of the scan flop's D input                     7 ps
   hold uncertainty                                         8 ps
   needed from the port                                   ~47 ps

A BUFx2 port buffer gives about 12 ps of it, and left every input
register with two to five hold buffers. An input that loads one
register therefore takes a delay cell (HB4xp67, about 30 ps at FF and
50 ps at SS) as its port buffer, which costs no cell and leaves one
hold buffer or none. The input budgets keep more than 400 ps of margin
with it. Inputs that fan out (the valid and ready controls) keep BUFx2,
because a delay cell would slow their wide fanout.

Internal budgets
~~~~~~~~~~~~~~~~

================================================  ==========================
Path or figure                                    Budget
================================================  ==========================
register to register at SS                        (1,067 - 32 - 15 - 25) /
                                                  1.05, about 950 ps
registered SRAM read data to decision (E2 to E3)  one cycle
list match vector to list winner (E1 to E2)       one cycle
head advance, find-first over 256 bits, encode    one cycle
placed slack at SS, scan and OCV included         within 5% of the period
                                                  (53 ps) at the first
                                                  netlist, met at sign-off
================================================  ==========================

Power and IR drop
-----------------

IR drop is taken at the kit's typical supply of 0.7 V, where the sign-off
power and IR checks run, so the limit of 3% is 21 mV on each of VDD and
VSS. The figures below are estimates. The SRAM power rests on the 5 mW
per macro of the specification's limits, because the macro has only a
typical view, and the logic power is replaced by the sign-off power check
on the workload run.

.. code-block:: text

   SRAMs    12 x 5 mW                            = 60 mW     (estimate)
   logic    about 18,000 flops and 32,000 gates  ~ 35 mW     (estimate)
   band     60 mW / 22,900 um2                   = 2.6 W/mm2
   rest     35 mW / (51,860 - 22,900) um2        = 1.2 W/mm2
   current  2.6 W/mm2 / 0.7 V                    = 3.7 uA/um2 over the band

The band draws more than twice the density of the rest. The chip feeds
the M9 straps from bump pads about 16 um wide, 50 um apart for each rail.
The feed points for sign-off are the points along each M9 strap under
each pad, not the whole strap. At a strap every 10 um each pad covers at
least one strap of its rail, and over the band three or more.

The spreading drop in the M8 and M9 mesh is estimated for one pad's share
of 50 x 50 um as a disc of radius R = 28 um fed at its centre over a disc
of radius r0, with a uniform load j and an effective sheet resistance Rs.
The kit's technology LEF gives M8 and M9 no resistance, and the estimate
takes 10 ohm/um at their 0.04 um minimum width, 0.4 ohm per square. Each
rail covers 32% of each layer over the band (1.6 um every 5 um), so
Rs = 1.25 ohm, and 16% over the rest of the block, so Rs = 2.5 ohm.

.. code-block:: text

   drop = j Rs (R^2 ln(R/r0) - (R^2 - r0^2)/2) / 2

   feed under the pad, r0 = 9 um:    550 um2   -> 1.3 mV
   one point per pad, r0 = 0.8 um:  2,440 um2  -> 5.7 mV

Both are doubled for the pads nearest the south edge, which feed the
band from one side only. Below the mesh, each SRAM draws 7.1 mA on each
rail. Over each macro four M5 straps a rail meet 17 M8 straps of that
rail, which gives 68 via stacks (V5 to V7, two cuts each, about 14 ohm)
at about 105 uA each. With the block's 10 um mesh over the band there are
half as many stacks, at twice the current.

=====================================  ===============  ===============
Drop over the band, each rail          Feed under pads  One point a pad
                                       dense mesh       block mesh
=====================================  ===============  ===============
M8 and M9 mesh, edge doubled           2.6 mV           22.8 mV
via stacks M8 to M5                    1.5 mV           3.0 mV
M5 straps and V4 to the macro pins     0.3 mV           0.3 mV
total                                  4.4 mV (0.6%)    26.1 mV (3.7%)
=====================================  ===============  ===============

The planned grid, with the feed under each pad and the denser mesh over
the band, is estimated at 0.6% against 3%. One feed point per pad with
the block's 10 um mesh over the band would fail. The margin covers the
uncertainty of the 5 mW figure and of the resistances, and the drop
inside the macro below its pins, which the abstract does not show. The
sign-off IR check on the routed grid gives the figure.

Spare cells
-----------

The base holds a field of spare cells, so that a change found after its
base layers are made needs only new metal and via masks. Revision C is
built from it.

Mix of a group
~~~~~~~~~~~~~~

The mix follows the logic of the changes known when the field was
designed: the two steps of revision B and revision C, counted by function.
The first step is its synthesised patch, the second step and revision C
are the gates of their scripts.

.. list-table:: Gates of the known changes by function
   :header-rows: 1

   * - Function
     - Revision B, step 1
     - Revision B, step 2
     - Revision C
     - In one group
   * - scan flop
     - 0
     - 1
     - 1
     - 1 (SDFHx1)
   * - inverter
     - 29
     - 1
     - 4
     - 3 (two INVx1, one INVx2)
   * - buffer
     - 0
     - 0
     - 1
     - 1 (BUFx2)
   * - two-input AND, NAND
     - 9
     - 4
     - 2
     - 2 (NAND2x1, NAND2x2)
   * - two-input OR, NOR
     - 15
     - 1
     - 1
     - 2 (NOR2x1, NOR2x2)
   * - three to five inputs
     - 13
     - 3
     - 1
     - 2 (NAND3x1, NOR3x1)
   * - AND-OR and OR-AND
     - 51
     - 1
     - 2
     - 4 (AOI22, OAI22, AOI21, OAI21)
   * - XOR, XNOR
     - 6
     - 0
     - 0
     - 0
   * - tie
     -
     -
     -
     - 1 (TIELOx1)

About a third of the gates are inverters and a third AND-OR forms, which
the AOI and OAI gates with the inverters cover; a multiplexer is an AOI22
with one inverter. An XOR takes an AOI21 and a NOR2. Each group has one
flop, because a change rarely needs more than one new register in one
place. The x2 NAND2 and NOR2 and the NAND3 are there for timing. The
credit logic of revision B keeps about 150 ps at SS after its repair, and
a gate that revision C inserts there costs that path 60 to 170 ps,
depending on its distance and depth. A NAND3 on the inputs of an existing
AND3 followed by a NAND2 is as deep as the AND3 itself (run field-01).

A group stands in two rows, 3.6 um wide, with every input on the group's
own TIELOx1 and every output open. Its 16 cells take 1.94 um2.

Count and spacing
~~~~~~~~~~~~~~~~~

The groups stand on a lattice of 36 x 24 um over the north area (9
columns of 35.9 um and 4 rows of 22.5 um) and down the middle of every
channel of the macro band at least 6 um wide, 4 a channel, which are the
six pair channels and the clock gap. The 2.0 um spaces between pairs lie
within the macros' halos and hold no cells, and the band leaves no room
at the core's east and west ends.

.. code-block:: text

   groups        9 x 4 + 7 x 4                  =     64
   cells         64 x 16                        =  1,024   (1.9% of 54,174 logic cells)
   area          64 x 1.94 um2                  =    124 um2 (1.1% of the cell area)
   utilisation                                  +   0.2 points
   reach         half the diagonal of 35.9 x 22.5 = 21.2 um in the north area

The reach target is 30 um, which the usual field of about 1% of the
cells also gives. The field is denser than that because the block's
slowest paths are its changed ones: with a group 10 to 25 um from the
credit logic's gates, revision C's gate cost 170 ps as a NOR2 and an
inverter of x1 drive (run field-01), and the lattice of 36 x 24 um keeps
a group within 21 um of any point of the north area. In the band the
farthest cells are those at the edges of the clock gap, about 22 um from
the gap's column. The floorplan check measures the distance from every
cell's centre to the nearest group's centre.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The groups are placed after timing-driven global placement, at the free
sites nearest their lattice points: a script finds the rows and their
cuts around the macros' halos, the placement blockages, the fixed cells
and the port registers' band by query, and takes the first site pair
within 8 um whose two rows are free for the group's width. They are then
fixed, and the logic keeps its places but for legalisation around them.
Gates and tie cells are kept out of repair (don't-touch), and so are the
tie nets. The flops are left free, because the tree builder, the scan
stitch and hold repair on scan links must connect to them, and no repair
has a reason to resize a flop whose data input is tied.

The spare flops are clocked in the base, so that a metal-only change
rewires only data pins. Like the SRAM clock pins they are taken off the
tree before it is built, so that the tree is the same as without the
field. They then get a branch of their own, which the tree builder
builds for them alone from a root buffer beside the register tree's
root, on the net that feeds it, so that the branch runs every cycle. Delay
buffers ahead of that root bring the spare flops' mean arrival at FF to
within 15 ps of the registers' (two stages, 219.7 ps against 228.8 ps in
run field-05), so that a change that takes a spare flop sees the clock
that its neighbours see. The flops' clock pins and the 34 buffers of
their branch draw 0.41 mW on the workload at TT, 0.4% of the block's
power (run signoff-08). Scan takes the flops in equal shares, four a chain,
after the nearest flop of each chain that does not end it, so the
chains stay balanced at 1,005 to 1,006 flops and none ends on the reset
synchroniser's first stage.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change takes spare cells into use by moving their inputs off the tie
cell and connecting their outputs, and adds, removes, moves and resizes
no cell. Fill stays as it is. Every changed net keeps its old wires, and
only what the change needs is cut or routed, so that as few masks as
possible change.

A changed net whose wires lie on the cut layers alone is routed again
whole. Where a net that reaches higher lost a pin, its wires are cut back
from that pin, one leaf at a time, until they reach a kept pin, a branch
point or a via to a layer that is not cut. Such a via keeps the wire that
lands on it, because the extraction refuses metal that reaches no pin.
The cut is refused if a kept shape lies within the 18 nm spacing of a
lost pin, which belongs to another net after the change. New nets are
routed whole, and a net that gains pins gets a branch from its gained
pins to its kept driver, because the router cannot add a branch to a
wire that it keeps and an old via can cover a small input pin. All are
routed on M2 and M3 alone, in a scratch copy of the layout in which every
other net is held as fixed shapes, patches included, and the kept wires
of a branched net as those of a stand-in net, so that the new routes keep
their spacing to them. The routes are then copied into the layout beside
the kept wires, so the router cannot move a neighbour.

For revision C the cut layers are M1 to M5. With M1 to M4 the one wire
still cut on M4 ended within the end-of-line spacing of a VDD via stack.
The masks that change are M1 to M5 and V1 to V4, and M6 to M9 and V5 to
V9 stay as they were (run revc-eco-03). The cut leaves 18 dead ends on
two nets, old wires on M1 to M6 that lead to no pin. They are in the
extracted parasitics, and therefore in the timing.

List size
---------

``LIST_ENTRIES`` is 16 as planned, and 8 to 24 are allowed. Each entry
costs about 390 cells, so the range moves the count by about 3,100 cells
either way. The value is set once, after the first synthesis, to bring
the logic cell count nearest 50,000, but only as far as the list path
(E0 to E2) still meets timing at SS after placement. The count is
reported against the planned 50,000 logic cells, which sign-off holds to
1.5 times, 75,000.

.. list-table:: Logic cells by list size, first synthesis at SS
   :header-rows: 1

   * - ``LIST_ENTRIES``
     - Logic cells
     - Worst list path slack at placement
   * - 8
     - 54,174
     - 74 ps (run place-03)
   * - 16
     - 58,896
     - 113 ps (run place-02)
   * - 24
     - 62,462
     - not placed

The list has 8 entries, the size nearest the planned 50,000 logic cells,
and its paths keep 74 ps at the slow corner. Its 54,174 cells are within
the 75,000 to which sign-off holds the plan.

Verification
------------

The self-checking top-level testbench selects its runs by plusargs, and
its workload run measures the match rate, the payload rate and the header
latency against 468.75 M/s, 480 Gb/s and 8 cycles. Two Murphi models,
run by ``make model``, check the protocol beside the RTL. The messages
model holds the host, host mode and the counted resume, and the pipeline
model holds E0 to E4 with both tables, the list, the bypass, the sweep
and the scrubber at a small stamp width. Tiber-TMU design review names
the run that covers each of its findings.

=========================
Bullace-EGM specification
=========================

The merger takes the TDM cells of eight fabric links and plays them to the
egress mapper in timestamp order, each cell once it is due. Links 0 to 3 come
from fabric plane A and links 4 to 7 from plane B. Every cell travels on both
planes and so arrives twice, and the copy that comes second is dropped. The
chip has four mergers, one for each 200G egress group.

Each link ends in its own hardened partition, the link slice, which is placed
eight times. Slice k serves link k, so slices k and k+4 hold the two copies of
the same cells. A slice buffers 128 cells (about 1.3 us of plane skew), keeps
a queue for each ingress source and offers its two lowest keys to the top. The
top picks the lowest key over all slices, drops duplicates and late cells,
plays a key once it is due and drives the mapper port. Registers and discard
counters sit behind an AXI4-Lite slave at half the core clock.

What is seen at the ports and registers, and the outcome wherever two requests
meet, is given in *Bullace-EGM interface*.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top module and sign-off level
     - ``egress_merger``
   * - Partition module and sign-off level
     - ``link_slice``, instances ``u_slice0`` to ``u_slice7``
   * - Core clock
     - ``core_clk`` (port ``clk`` on the slice), 850 MHz, period 1,176 ps
   * - Register clock
     - ``axil_clk``, core_clk divided by 2, defined on the divider wrapper's
       clock buffer and forwarded on ``axil_clk_out``
   * - Modes
     - ``func`` (test_mode and scan_en at 0) and ``shift`` (test_mode at 1,
       scan_en timed at 100 MHz)
   * - Sizing parameter
     - ``SOURCES``, source queues per slice, 32 planned, 24 to 48 accepted


Cells and keys
==============

A cell is nine 64-bit beats (72 bytes). Beat 0 is the header and beats 1 to 8
are the payload.

.. list-table:: Header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - Ingress timestamp, in ticks of fabric time
   * - [29:24]
     - Ingress source
   * - [63:30]
     - Passed through unchanged

The key of a cell is the 31-bit value {overdue, timestamp, source}
(``cell_key_t`` in ``merger_pkg``). Keys are ordered by three rules:

1. An overdue key is lower than every key that is not overdue. Among overdue
   keys the order is free, and the design compares them by timestamp and
   source anyway.
2. Timestamp a precedes timestamp b when (b - a) mod 2^24 lies in
   [1, 2^23).
3. Equal timestamps are ordered by source, the lower source first.

For example, 0xFFFFF0 precedes 0x000010 because the difference is 0x20, and
(0x000100, source 3) precedes (0x000100, source 7).

A source stamps at most one cell per tick, so distinct cells never share a key
and the two copies of a cell always do. Fabric time is a 24-bit count, sampled
every core cycle, that never goes back and advances by at most 2^10 ticks a
cycle, which lets tests cover wrap and long stalls in short runs. The half-range
compare is exact because every two keys that meet lie less than 2^23 ticks
apart:

* A slice accepts a timestamp only when it is not ahead of the slice's fabric
  time and less than 2^22 ticks behind it, and the overdue sweep marks a
  buffered cell once it is 2^22 ticks old.
* The top forgets the last played key once its fabric time is 2^22 ticks past
  it.
* PLAYOUT_DELAY holds at most 2^21 - 1 ticks. A key plays no earlier than
  PLAYOUT_DELAY after its timestamp and is forgotten 2^22 ticks after it, so
  its twin still finds it for at least 2^21 ticks of plane skew.


Link slice
==========

Receiver
--------

Link inputs are registered at the slice's west edge. A beat with sop starts a
cell and takes a slot from a 128-bit free map, and the ninth beat completes
it. The receiver discards a cell that is malformed, has a bad key or finds no
free slot (*Bullace-EGM interface*, section Links and credits). Keys are
checked against the slice's own fabric time, which is its register of the
top's fabric time register and so lags the block's fabric_time port by two
cycles.

Stores
------

Payload beat k (1 to 8) is written to payload SRAM (k-1) mod 4 at address
{slot, (k-1)/4}. One read cycle at {slot, 0} then gives beats 1 to 4 and one at
{slot, 1} gives beats 5 to 8. The header goes to the header SRAM at the slot,
and the timestamp to a 128 x 24 key table in flops. Four ``fakeram_256x64``
macros hold the payload and one ``fakeram7_128x64`` the headers, each behind a
wrapper.

Reads always win, so each wrapper has a two-entry write buffer. A play reads
the payload SRAMs for two cycles, and one slice gets at most three plays per
grant loop of eight cycles, so every payload SRAM is free for at least two
cycles in eight. The link writes each payload SRAM twice in nine cycles, at
least four cycles apart, which two entries absorb with no entry to spare. A
grant loop shorter than eight cycles would overflow them. A cell cut short by
a new sop writes beat 1 early, and with three plays in the loop that can find
the buffer full. Such a write is refused and its cell discarded as an
overflow, so no other cell's data is lost. An assertion checks in
every simulation that no write buffer overflows. A cell joins its source queue
only once all nine of its words are in the SRAMs.

Source queues
-------------

Each source's cells form a linked list through a 128 x 7 next-slot table.
Registers hold, for every source, the head, second, third and tail slots and
their keys, so the tournament sees the three oldest cells of every source
without a table read. A pop moves second to head and third to second, and
reads the new third's slot from the next-slot table and its key from the key
table. When a pop and a join of one
source meet in one cycle, the joining slot and key are forwarded into the
popped queue (*Bullace-EGM interface*, section Requests that meet).

A sweep reads one key table entry per cycle, so it visits every slot once in
128 cycles. It marks a cell overdue once the slice's fabric time is 2^22 ticks
or more past its timestamp. A second counts as overdue only while its head is
marked too, and a third only while its second and head are, so an overdue
cell never sorts ahead of an older cell of its own source. A slot's
mark is cleared when a new cell takes the slot, and a sweep result for a slot
that was freed in the meantime is dropped.

Tournament and offers
---------------------

A tournament over the source heads, each carrying its second and third, gives
the three lowest keys of the slice in two pipeline stages. The two lowest are
registered as offer 0 and offer 1 with their slots and overdue marks. The
third is the bound, published with its slot: every other key in the slice
equals or follows it, new arrivals excepted. When the offers come from
different sources, the bound is the lowest of the two offer sources' seconds
and the lowest other head. When both offers are one source's head and second,
it is the lower of that source's third and the lowest other head. The bound is
therefore always exact and offer_bound_exact equals offer_bound_valid. The
bound is invalid when the slice holds no key besides its offers.

Grants and returns
------------------

A grant names a slot, which must be the head of its source. The slice compares
it with every source's head slot and ignores any other grant, raising
event_bad_grant. A play grant reads the header and payload word 0 in its first
read cycle and payload word 1 in the second. A drop grant reads nothing.
Either grant frees the slot, and a play's reads are always done before a new
cell can reach that slot. Every grant,
applied or ignored, counts in offer_count, so the top's count of outstanding
grants always returns to zero.

Each freed slot, whether freed by a grant or by a discard, adds one to a credit
counter, and link_credit pulses once per cycle while the counter is not zero.
After its reset ends the slice waits 64 cycles and then adds 128 credits, one
for every slot.

Pipeline
--------

In the tables below, cycle c is the cycle in which the grant is at the slice's
grant port. Every slice output comes straight from a flop and every input is
registered on entry.

.. list-table:: Grant to next offer
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Slice
   * - c
     - Grant registered at the end of the cycle
   * - c+1
     - Head check, pop, next-slot and key table read
   * - c+2
     - Tournament stage 1
   * - c+3
     - Tournament stage 2
   * - c+4
     - Offer register loaded, with offer_count counting the grant
   * - c+5
     - New offer at the slice's ports, loaded into the top's offer register

.. list-table:: Grant to returned words
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Slice
   * - c
     - Grant registered at the end of the cycle
   * - c+1
     - SRAM address for the header and word 0 taken at the end of the cycle
   * - c+2
     - Header and word 0 out of the SRAMs into the return register, address
       for word 1 taken
   * - c+3
     - Word 0 at the return port, word 1 into the return register
   * - c+4
     - Word 1 at the return port


Top
===

Offer table and candidates
--------------------------

For every slice the top keeps the latest contents of its offer ports, the
number of grants sent modulo 4, and the slots of up to three grants not yet
seen in offer_count. The difference d between grants sent and offer_count is
0 to 3, because the top never has more than three grants outstanding at one
slice. A visible key (offer 0, offer 1 or the bound) whose slot is an
outstanding grant is stale and is not used.

The candidate of a slice is the lowest of its usable visible keys. It is
grantable when it is an offer, or the bound with offer_bound_exact set, and d
is below 3. Otherwise the slice is blind, and its candidate is a stand-in for
keys that the top cannot yet see. When every visible key is stale or absent,
the stand-in is the bound's key if the bound is valid, and the slice has no
candidate otherwise, because it then holds nothing beyond the keys already
granted.

For example, u_slice0 offers 100 and 101 with an exact bound 102, and
u_slice1 holds 103. The top plays 100, 101 and 102 from u_slice0 in three
consecutive play slots. Were 102 only a lower bound without its slot, it
would stand in after the second play, and 103 would wait until u_slice0's
offers caught up.

Merge arbiter
-------------

The arbiter grants at most one key per cycle. It finds the lowest grantable
candidate and the lowest candidate including stand-ins, with ties going to the
lower slice, so the plane A copy of a cell wins over its twin. A compare stage
orders every pair of candidates and checks each against the last played key,
the age limit and the due time, and a select stage reads those registered
flags and decides in this order:

1. While CONTROL.enable is clear, nothing is granted.
2. A grantable key is droppable when it is overdue, lies 2^22 ticks or more
   behind the top's fabric time, or equals or precedes the last played key.
   If any grantable key is droppable, one of them gets a drop grant: the
   predicted twin of the key played in the previous cycle if it is droppable,
   else the droppable key of the lowest-numbered slice. Drops therefore need
   not go in key order, which is safe because a dropped cell is never played.
   The drop counts as a duplicate when the key equals the last played key and
   is not overdue, and as late otherwise. The age rule covers a key that a
   slice accepted just under 2^22 ticks old and has not yet marked, which
   could otherwise play after the last played key is forgotten at that age.
3. Otherwise, if the lowest candidate is a stand-in, nothing is played.
4. Otherwise, if the lowest key is due, the output buffer has room, no play
   was issued in the previous cycle and the flags are current, it gets a play
   grant and becomes the last played key.

Drops therefore go on while a stand-in holds plays back. The due rule and the
forgetting of the last played key are given in *Bullace-EGM interface*,
section Cell order.

The flags are one cycle old, so the select stage handles the grant still in
flight. The slice granted in the previous cycle is left out, since its offer
has not yet moved on. After a play, drops compare against the key just played
rather than the registered last played key, and the twin of the played key,
the candidate of another slice with the same timestamp and source, is
predicted as the next drop. That drop is taken as current once the offer
table shows that it has already skipped the twin's slot, so a play can follow
it at once. Otherwise a play waits until the flags are current again. The
protocol model of the arbiter pipeline shows a key played in one cycle and
dropped again as late in the next when these rules are left out. Each stage
before the select adds a cycle to the grant loop as the top sees it.

The top registers fabric_time once, in a register at the bottom edge, and
passes that register to the arbiter and to every slice.

Return combine
--------------

The eight return buses are ORed. This is safe because a return bus is zero
while its return_valid is low, the top grants at most one play per two
cycles, and every slice has the same latency from the top's grant register to
the OR register. A stage added for one slice must be added for all, and it
deepens the output buffer. The OR is chained along the floorplan. Each channel
junction ORs the buses that meet there, so that no channel carries more than
one return bus, and the last OR and its register sit in the output stage. An
assertion in the top checks in every simulation that no two return buses are
nonzero in one cycle.

Output buffer
-------------

The output buffer is a FIFO of 321-bit entries (256 data bits, the 64-bit
header and the last flag). A play reserves two entries when it is granted and
releases them as its beats leave for the output register, so every cell holds
its entries for the 8 cycles from select to mapper_data (section Latency and
throughput). At one play per two cycles that is four cells, or 8 beats, and two
more beats let the next play go ahead at once, so the buffer needs at least 10
beats to keep the output at full rate. Each cycle added to the round trip adds
one beat. A play is granted only while the free entries, less those already
reserved, leave room for its two beats, so mapper_ready can stall any beat
without loss.

Registers, clocks and resets
----------------------------

Control, playout delay, status and the discard counters live in the core
domain, and the AXI4-Lite slave lives in the axil domain. The crossing is
synchronous because axil_clk is core_clk divided by two, and each write
reaches the core domain as a single core-cycle strobe.

Each reset input passes a two-flop synchronizer wrapper into its domain, and
the top registers the core reset once more for each slice's rst_n. The divider
is a toggle flop and a clock buffer in a wrapper. It is held at 0 while both
domains are in reset, and the axil domain's reset, synchronized on core_clk,
is released only after the divider has run two axil cycles, so no state is
unknown after reset. The same reset, extended to at least four axil cycles
after the clock starts, leaves the block on axil_rst_n_out for the register
master.

From power-up the divider can stop before the axil reset register has seen
a clock edge. The restart delay on core_clk, which the stop clears, is
therefore ANDed into that reset, and the reset gates the slave's readies,
valids and responses directly, so they are known and low while the clock is
stopped and at its first edge after the restart. The delay's last stage rises
seven core cycles after the restart, which is always a rising edge of
axil_clk, and falls only as the divider stops. Paths from it into the axil
domain therefore have two core cycles, which the constraints give them as a
multicycle path. An assertion in the clock and reset unit checks the
alignment in every simulation, and a longer delay that ends on a falling edge
makes it fail (``make restart-assert-bad``).

The core reset is registered into the axil domain, where it holds awready,
wready and arready low. The readies are blocked from the core reset
synchronizer's output first, and the registers' reset asserts at least two
axil cycles later through a short delay line, so a write accepted just before
the readies fell still reaches its register. The sequences are given in
*Bullace-EGM interface*, section Resets.


Latency and throughput
======================

The requirements set two bounds without contention. A granted slice must
offer its next head key within 9 cycles of the grant leaving the top, and a
due key must reach the output as a first beat within 12 cycles of entering the
top. The table follows one play from the cycle s in which the last
compare-and-select grants it.

.. list-table:: Play from select to first beat
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Grant loop
     - Returned data
   * - s
     - Select, grant register loaded
     - Select, grant register loaded
   * - s+1
     - Grant to the slice, slice input register
     - Grant to the slice, slice input register
   * - s+2
     - Head check against every source's head
     - SRAM address for the header and word 0 taken
   * - s+3
     - Pop, next-slot and key table read
     - SRAM data into the return register
   * - s+4
     - Tournament stage 1
     - Word 0 to the top, OR register
   * - s+5
     - Tournament stage 2
     - OR register into the output buffer
   * - s+6
     - Offers and bound chosen, slice offer register
     - Buffer head into the output register
   * - s+7
     - Offer to the top, top's offer register
     - First beat on mapper_data
   * - s+8
     - Compare stage of the arbiter
     -
   * - s+9
     - Next select can use the new offer
     -

At this clock an eight-way minimum of 31-bit keys does not fit into one cycle
with the last compare-and-select, so the arbiter has a compare stage ahead of
it, and the slice needs a cycle for its head check ahead of the pop. The grant
leaves the top's grant register at the end of cycle s and the next offer is in
the top's offer register at the end of s+7, so the grant loop is 7 cycles
against the requirement's 9, and FIGURE grant_to_offer_cycles, the time from
select to select less one, reads 8. A key that the fabric_time port makes due
is seen by the arbiter's due check two registers later (the fabric time
register and the due horizon register), is selected after the compare stage,
and its first beat is on mapper_data 7 cycles after the select, so FIGURE
due_to_beat_cycles reads 9 against the requirement's 12. The compare stage
does not change the round trip from grant to beat, so the output buffer keeps
its size.

The spare cycles are not for repeater stages. The wire from u_slice0 to the
output stage, about 550 um, fits in one cycle (section Slice port budgets). A
stage added anyway goes on every slice's path, lengthens the round trip and
deepens the output buffer.

Each link delivers at most one beat per cycle, so eight links bring 8/9 of a
cell per cycle, half of them duplicates. Plays then need 4/9 of a cell per
cycle, which is 89% of the output's one cell per two cycles, and grants need
8/9 per cycle against the arbiter's one. A backlogged output therefore runs
at 2.0 cycles per cell, set by the two 256-bit beats of a cell and the rule of
one play per two cycles, as long as the lowest key is always grantable.

It is not when the next keys in order sit in one slice whose grants are still
outstanding. With two offers, the keys after them are unknown to the top for
the 8 cycles from select to select, so a slice holding three consecutive keys
would stop plays for about four cycles. The exact bound is therefore a third
grantable offer, and a slice may have three grants outstanding. A slice whose
three visible keys are all granted stands in with its bound, the lowest key it
may hold besides the granted ones. Plays stop only while that stand-in is the
lowest candidate of all slices, which takes four consecutive keys in one slice
within one loop.

For example, u_slice0 offers keys 100 and 101 with bound 200, and u_slice1
holds 102 to 110 (their plane B twins in u_slice4 and u_slice5 behave alike).
After 100 and 101 are played, u_slice0's stand-in is 200, so 102, 103 and
onwards keep playing one per two cycles while u_slice0's offer catches up. If
instead u_slice0's bound were 102 and exact, it would be played third. Had the
stand-in been the last granted key (101), it would have been lower than every
playable key and stopped all plays for the whole loop.

The workload run measures 2.000 cycles per cell at seeds 1 to 4 (run record
*Workload throughput*). A review's cycle model of random traffic with exact
third keys but no fourth gave up to about 2.06, so four consecutive keys in
one slice remain the limit.

Size
====

.. list-table:: Planned size, SOURCES = 32
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - Slice: key table, overdue sweep and next-slot table
     - 7,800
   * - Slice: per-source state and top-2 tree
     - 11,700 (about 365 per source)
   * - Slice: receiver and key checks, write buffers, free map, grants,
       returns, credits
     - 4,600
   * - Slice total
     - about 24,000, plus five SRAMs
   * - Top: offer table and arbiter
     - 3,500
   * - Top: return combine and output buffer
     - 8,000
   * - Top: registers, AXI4-Lite, clocks, resets
     - 3,500
   * - Top total
     - about 15,000 to 16,000

Source queues move the size most. SOURCES is set after the first synthesis,
within 24 to 48, to come nearest 24,000 cells per slice. The fabric size
served follows that figure, and throughput does not.

Measured size
-------------

The first synthesis at the SS corner (run table, rows for the slice and the
top) gave nearly twice the planned size for the slice. Each source costs
about 920 cells and about 16,500 cells do not depend on SOURCES, because every
flop carries the inverter that keeps its polarity, the key table has two
128-to-1 read ports of 24 bits (the second-key refill and the sweep), and the
tournament is a top-3 tree that also gives the bound. SOURCES is therefore 24,
the smallest accepted value and the one nearest 24,000 cells.

.. list-table:: Measured size
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - Cells
     - Flops
   * - Slice, SOURCES = 24, with inferred clock gates, three keys a source
     - 39,140 and 5 SRAMs
     - 9,951
   * - Slice, SOURCES = 32, without clock gates
     - 46,164
     - 10,810
   * - Top, without the slices
     - 20,693
     - 6,749

The slice row is from the synthesis of commit 7ef6f51, which added each
source's third key and the exact bound (761 more registers than the 34,822
cells and 9,112 flops before it). The block then holds about
8 x 39,100 + 20,700 = 334,000 cells after synthesis, against the 208,000 of
the requirements. The 24,000-cell target of
the slice is not met and stays listed as a miss.


Floorplan
=========

The derivation below uses the planned cell area of section Size. The flow
sets the outlines again from the synthesized area with scan flops, by the same
rules: the slice is 203.040 x 91.800 um (340 rows) at 54.0% utilization, and
the top's die and channels follow from it (*Top outline*).

Slice outline
-------------

A slice has about 4,400 um2 of cells (24,000 cells) and five SRAMs. The four
``fakeram_256x64`` macros are 16.72 x 42.0 um (702.24 um2 each) and the
``fakeram7_128x64`` is 16.72 x 21.6 um (361.15 um2), which makes 3,170.11 um2
of SRAM. At the specification's 54% utilization, counted over cells and
macros, the slice needs (4,400 + 3,170.11) / 0.54 = 14,018.7 um2.

The height follows from the top's power mesh. The slice's supply pins are its
M6 straps at 4.32 um pitch (16 rows of 0.27 um). The top's M8 straps are
placed at 17.28 um (64 rows, four M6 pitches), and the slice pitch must be a
multiple of that, so that every placement sees the grid at one phase. With a
channel of 44 rows (11.88 um) above each slice, a pitch of five M8 pitches
(86.40 um, 320 rows) leaves a slice height of 74.52 um (276 rows), the nearest
to the first estimate of 78 um. The even row count also starts every slice on a row of
the same orientation. The width is then 14,018.7 / 74.52 = 188.12 um, rounded
up to 188.352 um, a multiple of 0.432 um. That grid is the least common
multiple of the 0.054 um site and the 0.036 um and 0.048 um pitches of M3 and
M5, so pins land on the same tracks wherever the slice is placed.

The outline is 188.352 x 74.52 um (14,036.0 um2, 53.9% utilization). The
SRAMs stand R0 along the south edge, each with standard-cell rows beside its
west pin edge, and the rows above them hold the logic. If the top's grid needs
a denser mesh, an M8 pitch of 8.64 um keeps the same slice pitch.

Top outline
-----------

The outline is an L, the bounding box less its upper-right quarter, which is
blocked on every layer for the egress mapper's frame buffer. The left column
holds u_slice0 to u_slice5 stacked from the top, each with its west edge on
the die's left edge. The lower-right quadrant holds the output stage at its
top, under the notch's horizontal inner edge, then u_slice6 and u_slice7.
Every slice is R0 with a 44-row channel above its north edge. A vertical
channel runs the full height between the column and the right-hand part. It is
11.664 um wide (27 steps of 0.432 um), so the right-hand slices keep the
column's pin grid.

.. list-table:: Placement (lower-left corners, um)
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - x
     - y
   * - u_slice0
     - 0
     - 432.000
   * - u_slice1
     - 0
     - 345.600
   * - u_slice2
     - 0
     - 259.200
   * - u_slice3
     - 0
     - 172.800
   * - u_slice4
     - 0
     - 86.400
   * - u_slice5
     - 0
     - 0
   * - Vertical channel
     - 188.352
     - 0 (to 518.400)
   * - Output stage
     - 200.016
     - 172.800 (to 259.200)
   * - u_slice6
     - 200.016
     - 86.400
   * - u_slice7
     - 200.016
     - 0

The bounding box is 388.368 x 518.40 um (2 x 188.352 + 11.664 by six slice
pitches). The notch spans x from 200.016 to 388.368 and y from 259.20 to
518.40, so the L covers 152,509 um2. The eight slices fill 60,561 um2 of it
with cells and SRAMs and the top's own cells about 2,900 um2 more, 41.6% in
all. The output stage region is 188.352 x 86.40 um.

Pins and routes
---------------

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - Slice west
     - link_valid, link_sop, link_data, link_credit (67 pins)
   * - Slice north
     - clk in the middle of the edge and every other port (483 pins)
   * - Block left
     - Links and credits, link 0 at the top, plane A above plane B. Links 0
       to 5 sit beside their slices. Links 6 and 7 sit at the left ends of the
       channels above u_slice4 and u_slice5.
   * - Notch, horizontal inner edge
     - Mapper port, above the output stage (324 pins)
   * - Block bottom
     - core_clk at the foot of the vertical channel. Fabric time, resets,
       AXI4-Lite and test under u_slice7 and u_slice6.

Links of u_slice6 and u_slice7 run from the left edge through their channels
and down the vertical channel. Returns, offers and grants of u_slice0 to
u_slice2 run down the vertical channel, and over lower column slices on M7,
which the slices leave free. u_slice3 to u_slice5 enter the output stage from
the west, and u_slice6 and u_slice7 from below, u_slice7 over u_slice6 on M7.
Fabric time and AXI4-Lite come up from the bottom edge over u_slice7 and
u_slice6 on M7. From u_slice0's north edge to the output stage the route is
about 500 to 590 um long, which agrees with the 550 um taken for the
port budgets.

A channel carries one return bus, because the OR is chained. The counts below
are raw tracks at the technology's pitches, before power straps.

.. list-table:: Channel tracks
   :header-rows: 1
   :widths: 40 30 30

   * - Channel
     - Tracks
     - One return bus (322 wires)
   * - Horizontal, 11.88 um (M2 330, M4 247, M6 185)
     - 762
     - 42%
   * - Vertical, 11.664 um (M3 324, M5 243, M7 182)
     - 749
     - 43%

A column slice's north-edge signals (483) take 63% of the channel above it,
and 72% where a link bundle for u_slice6 or u_slice7 (67) runs beside them.
Beside u_slice2 the vertical channel would carry the chained return bus,
three slices' offers, grants, events and scan wires (133 each) and 27 wires
common to all slices, 748 in all, so part of the offer and grant bundles run
over the column slices on M7. Two unchained return buses alone would take 644 of the 749 tracks.


Clocks
======

core_clk enters the bottom edge at the foot of the vertical channel. The top's
tree runs up that channel and feeds its own registers, the divider and the
eight slice clk pins. Each slice has its own tree from its clk pin to its
registers and SRAM clock pins, which stay on the register tree.

.. list-table:: Insertion and skew budget
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Planned
   * - core_clk port to a slice clk pin
     - about 350 ps
   * - Slice clk pin to its registers and SRAM clock pins
     - 200 to 240 ps
   * - core_clk port to the top's registers
     - 550 to 590 ps
   * - Limit, every flop and SRAM clock pin
     - 595 ps, 714 ps through the divider
   * - Skew of the top's tree
     - 40 ps
   * - Skew inside a slice
     - 40 ps
   * - Spread between placements and corners
     - 20 ps
   * - Skew limit across both levels
     - 100 ps

The slice publishes one clock latency model, the least and greatest insertion
from its clk pin at SS and FF, that holds in all eight placements. The top
balances each slice's clk pin to the mean arrival at its own registers less
the slice's mean latency, at SS about 570 - 220 = 350 ps. Every sink of both
levels then lies within the 100 ps window.

The divider and the axil subtree add about 300 ps to the arrival at the point
where the divider takes its clock. Next to the root that would put the axil
sinks near 300 ps, far ahead of the core sinks, and every crossing path would
need hold padding. The divider therefore takes its clock from the tree at about
570 - 300 = 270 ps, so the axil sinks land near 570 ps, inside the core sinks'
window and below the 714 ps limit. Each clock's sinks stay within 100 ps.

test_mode selects core_clk around the divider through a clock mux wrapper.
Clock gates are ICG cells behind a wrapper, with their test enable on scan_en.

.. list-table:: Timing targets
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Corners
     - Setup and hold at SS, 0.63 V, 100 C, hold also at FF
   * - Uncertainty
     - Setup 35 ps, hold 10 ps, with 5% OCV early and late
   * - Clocks
     - core_clk 1,176 ps, axil_clk 2,352 ps, shift 10 ns
   * - Hold buffers
     - Under 10% of cell area
   * - Vt mix
     - SLVT at most 25% of cells, LVT unrestricted
   * - Utilization
     - 54% to start, in slices
   * - Channels
     - Plain channels between slices at most 12 um wide
   * - Routing
     - M2 to M6 in slices, M2 to M7 at the top, M8 and M9 for power


Power
=====

The slice has M1 and M2 rails on its rows, M5 and M6 straps, and M5 straps
over the SRAMs' M4 supply pins. Its supply pins are its M6 straps. The top
has rails in its own rows, straps in the output stage and channels, and an M8
and M9 mesh over the whole L. The M8 straps lie over the slices' M6 pins
(section Floorplan) and join them through M7. The chip grid feeds the M9
straps at stated points, which sign-off takes as the power sources.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share of the 3% limit
     - At 0.63 V
   * - Slice, from its M6 pins
     - 1%
     - 6.3 mV
   * - Top, from the M9 sources to the slices' pins
     - 2%
     - 12.6 mV

The two shares add because the drops of the levels add. The SRAMs are taken
at 3 mW for each 256x64 and 1.5 mW for each 128x64 macro, 13.5 mW per slice
(21.4 mA at 0.63 V) and 108 mW for the eight slices. The standard cells'
power comes from the activity of the testbench's workload run, which has not
been run yet.


Test
====

Every flop but the divider's toggle flop is scanned. All logic uses
synchronous resets, because the kit's scan flops have no reset pin.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 30 20

   * - Level
     - Chains
     - scan_in and scan_out bits
     - Flops per chain
   * - u_slice k (k = 0 to 7)
     - 4
     - 4k to 4k+3
     - about 2,100
   * - Top
     - 4
     - 32 to 35
     - about 2,100

The 36 chains hold about 75,600 flops. At the 100 MHz shift clock one load
takes about 2,100 cycles, or 21 us. In shift mode test_mode is 1, so the axil
domain runs on core_clk through the clock mux and shares the chains' clock.
scan_en is timed at 100 MHz, the clock gates are enabled through their test
enable, and the SRAM wrappers hold chip enable low while scan_en is high. The
RTL ties scan_out to 0 and the flow stitches the chains by location.


Slice port budgets
==================

The slice's ports are registered at both ends, so every port path runs from a
flop at one level to a flop at the other within one 1,176 ps cycle. Budgets
count from the mean clock arrival at each level's registers, so insertion is
not charged to them. Less the 35 ps setup uncertainty, a path has 1,141 ps,
and each level's delays carry 5% OCV. We split that time between the slice's
own flop-to-pin or pin-to-flop path and the top's wire.

Each budget is the top's part of the path: the clock-to-output of the top's
register (about 95 ps at SS), the wire to the slice's pin, and derate and
margin. The slice keeps the rest, which covers its port register's offset from
the mean arrival (up to 59 ps, 5% of the period), its own flop-to-pin or
pin-to-flop wire and, for rst_n, the fan-out of the reset inside the slice.

The top's longest wire is u_slice0's, about 550 um to the output stage.
Repeated with BUFx12f_ASAP7_75t_R every 69 um on M7, such a wire takes about
310 ps at SS. This is an estimate from the slow-corner Liberty tables and the
M7 resistance and capacitance used for parasitics, not a run of the top. With
up to three junction OR levels, setup and 5% OCV, the return path needs about
415 ps, so returns get 700 ps. Offers and grants pass no OR and get 600 ps.
Fabric time fans out from the bottom edge to all eight slices, up to about
650 um, and gets 700 ps. Links and credits pass through the top to block ports
with a 470 ps budget, and the channel wire to u_slice6 and u_slice7 adds up to
about 150 ps, so they get 650 ps. In shift mode every slice port gets 40% of
the 10 ns period each way, as the block's ports do.

.. list-table:: Slice port budgets, ps, counted from the mean clock arrival
   :header-rows: 1
   :widths: 44 8 16 16 16

   * - Ports
     - Dir
     - func, max
     - left to the slice
     - shift, max
   * - fabric_time
     - in
     - 700
     - 441
     - 4,000
   * - link_valid, link_sop, link_data
     - in
     - 650
     - 491
     - 4,000
   * - link_credit
     - out
     - 650
     - 491
     - 4,000
   * - grant_valid, grant_play, grant_slot
     - in
     - 600
     - 541
     - 4,000
   * - offer_* (all offer and bound ports)
     - out
     - 600
     - 541
     - 4,000
   * - return_valid, return_last, return_data, return_header
     - out
     - 700
     - 441
     - 4,000
   * - event_malformed, event_bad_key, event_overflow, event_bad_grant
     - out
     - 600
     - 541
     - 4,000
   * - rst_n
     - in
     - 600
     - 541
     - 4,000
   * - scan_in, scan_en, test_mode
     - in
     - 600
     - 541
     - 4,000
   * - scan_out
     - out
     - 600
     - 541
     - 4,000

The column "left to the slice" is 1,141 ps less the budget. The placed slice
meets every budget with at least 127 ps to spare (rst_n), and returns, the
tightest data path, with 166 ps (placement run of the slice, see the run
table).

These are the input and output delays of the slice's sign-off configuration.
Every minimum delay is 0, so each level closes hold on its own side. Inputs
are driven by BUFx4_ASAP7_75t_R and outputs load 8 fF, as at the block's
ports. The flat timing of the assembled block checks the split as a whole.


Protocol models
===============

The model checks of the offer and grant protocol and of the slice pipeline,
what they found, what had to be decided to write them and what they leave
out are described in *Protocol models*. Each counterexample there is also a
testbench case, but for the fourth key held behind three grants, which has no
directed testbench case yet.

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

The RTL is frozen at commit 13ca6bf. A later change to it needs a reason from
a report, a review or a failing test, named in its commit. One such change
followed. The routed top's gate-level run (sign-off's gatesim, at one random
start state) and the testbench run power_up of the reset testbench on the
frozen RTL both saw axil_rst_n_out and the AXI4-Lite handshakes high while
axil_rst_n was low. These outputs now pass through an AND gate with the
axil_rst_n pin, and the slave's write address and data load on every edge
until held.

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

A complete cell can be offered 7 cycles after its ninth beat is at the link
port, and at most 13 cycles after it while plays read its SRAMs. The worst
case is three plays granted from the cycle after the ninth beat, whose reads
hold every payload SRAM for six cycles while the ninth beat waits in its
write buffer.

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
     - Head check against every source's head
   * - c+2
     - Pop, next-slot and key table read
   * - c+3
     - Tournament stage 1
   * - c+4
     - Tournament stage 2
   * - c+5
     - Offer register loaded, with offer_count counting the grant
   * - c+6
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
u_slice1 holds 103. The top selects 100, 101 and 102 from u_slice0 in cycles
s, s+2 and s+4. u_slice0 then stands in with 102, the granted bound, because
it shows nothing above it. So 103 is selected at s+9, the first select that
sees u_slice0's offers after the pop of 100, three cycles later than a free
play slot would allow.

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
the 8 cycles from select to select. The exact bound is therefore a third
grantable offer, and a slice may have three grants outstanding. Once all
three are granted, the slice's stand-in is its granted bound, which lies
below every other candidate, so plays stop until the first of the three
grants shows in offer_count, 9 cycles after its select. Three consecutive
keys in one slice within one loop therefore cost three cycles, and with the
twin slice going blind a cycle later, four.

For example, u_slice0 offers keys 100 and 101 with bound 200, and u_slice1
holds 102 to 110 (their plane B twins in u_slice4 and u_slice5 behave alike).
After 100 and 101 are played, u_slice0's candidate is its bound 200, so 102,
103 and 104 keep playing one per two cycles, and 105 follows once u_slice1's
offers catch up, because u_slice1 then stands in with 104.

The workload run, whose keys follow each other over the links in turn,
measures 2.000 cycles per cell at seeds 1 to 4 (run record *Workload
throughput*). With each key on a random link, consecutive keys meet in one
slice about once in sixteen keys with four plane A slices. The order run's
backlog of 400 such keys plays at 2.22 to 2.31 cycles per cell at seeds 1 to
6, above the requirement's one cell every two cycles, and its check of the
gaps fails (run record *Output rate over a backlog: a fourth key from each
slice (trial)*). At full link rate this means that a backlog left by a
mapper stall drains at a small fraction of the rate that one cell every two
cycles gives, so cells play long after they are due: with all eight links at
full rate and mapper_ready low for 700 cycles, 228 to 278 due cells still
wait 12,000 cycles after the stall in the order run, where one cell every
two cycles would have drained them in about 5,800. A fourth key published
by each slice gave 2.09 to 2.13 in a trial and does not fit in the slice's
outline. One cell every two cycles on
such traffic needs five grants outstanding at one slice, or a grant loop of
six cycles.

Size
====

A slice synthesizes to about 39,100 cells and five SRAMs, and the top to
about 22,000 cells of its own, so the block holds about 335,000 cells and 40
SRAMs after synthesis (8 x 39,135 + 21,970 = 335,050). These are the planned
sizes. The first estimate, about 24,000 cells a slice at SOURCES = 32 and
15,000 to 16,000 at the top, was made before any synthesis. It is replaced by
the measured figures because SOURCES is already at 24, the smallest accepted
value and the one nearest the estimate. No logic is cut or added to reach a
count. SOURCES sets how many ingress sources a slice can queue, so the fabric
size served follows it, and throughput does not.

.. list-table:: Planned and routed size
   :header-rows: 1
   :widths: 24 38 38

   * - Level
     - Planned, as synthesized
     - Routed
   * - Slice
     - 39,135 cells and 5 SRAMs
     - 47,285 cells, 4,359 of them hold buffers
   * - Top, without the slices
     - 21,970 cells
     - 42,493 cells, 6,631 of them hold buffers
   * - Block
     - about 335,000 cells and 40 SRAMs
     - 420,773 cells and 40 SRAMs

Cells here are standard cells without taps, fillers or macros. The synthesis
report also counts the macros, so it gives 39,140 for the slice and 21,978 for
the top. The slice figure is the synthesis of the frozen RTL (slice sign-off
run D), and the top figure that of commit 866c806, whose top RTL is the frozen
one. The routed figures are from ``make reports-routed`` on the slice of
commit 0be89f0 and on top run 9 with the ECO of commit af1a93e. Layout adds
hold buffers, repair and port buffers and the clock trees. The top grows more
than the slice, because its long nets across the L get repair buffers and its
return OR is rebuilt as chained junction gates. The locked limits allow 48,000
cells a slice and 32,000 at the top, and both levels pass sign-off's size
check.

Measured size
-------------

The unit tables below are from ``make size-units`` on the working tree of
commit 7bb651e with the AXI4-Lite reset gate and its constraint added (run
record *Size by unit*). The target synthesizes each level as the flow does,
with the same libraries, barred cells and register policy, once flat and once
with each unit kept as a module of its own, built in place with the timing of
the whole design. A unit's count includes everything below it. The cells of
the top module itself are shared out by the registers that their logic meets
first. ``clock_reset`` stays in the top module in that run, because the
constraints find its restart stage by a name pattern that does not look into
kept modules, and its row holds the cells that its registers reach.

Slice
~~~~~

Each source costs about 920 cells, and about 16,500 cells do not depend on
SOURCES (first synthesis at 24, 32 and 48 sources, run record *Slice size and
SOURCES*). The estimate was low for three reasons. Every flop is a
``DFFHQNx1``, which gives its output inverted, and registers keep their
polarity, so each flop comes with an inverter. The key table has two 128-to-1
read ports of 24 bits, one for the second-key refill and one for the sweep.
The tournament is a top-3 tree over three keys a source that also gives the
bound, where the estimate had a top-2 tree over two. Commit 7ef6f51 added the
third key and the exact bound (761 registers).

.. list-table:: Slice cells by unit, SOURCES = 24
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells
     - Registers
   * - ``slice_tournament``: three lowest keys, offers and bound
     - 13,687
     - 1,202
   * - ``source_queues``: head, second, third and tail of each source
     - 11,306
     - 3,153
   * - ``key_table``: 128 x 24 keys, overdue marks and sweep
     - 7,740
     - 3,239
   * - ``next_table``: 128 x 7 next slots
     - 1,717
     - 896
   * - ``payload_sram``: four wrappers with their write buffers
     - 1,654
     - 584
   * - ``read_engine``: grants and returns
     - 1,018
     - 331
   * - ``link_receiver``: framing and key checks
     - 1,008
     - 149
   * - ``slot_free_map``
     - 964
     - 136
   * - ``header_sram``: wrapper with its write buffer
     - 409
     - 144
   * - ``credit_counter``
     - 63
     - 16
   * - ``link_slice`` itself: link input, fabric time and grant input
       registers
     - 211
     - 101
   * - Sum with the units kept
     - 39,777
     - 9,951
   * - Flat, as the flow synthesizes
     - 39,135
     - 9,951

Top
~~~

.. list-table:: Top cells by unit
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells
     - Registers
   * - ``output_buffer``: ten entries of 321 bits and the output register
     - 5,922
     - 3,548
   * - ``merge_arbiter``: pairwise compares, due and duplicate checks, select
     - 5,710
     - 563
   * - ``register_file``: control, playout delay and 34 counters of 32 bits
     - 5,166
     - 1,111
   * - ``offer_table``
     - 3,231
     - 1,176
   * - ``return_combine``: chained OR of the eight return buses
     - 1,289
     - 322
   * - ``axil_slave``
     - 279
     - 100
   * - ``reset_gate``: AND gates on the AXI4-Lite outputs
     - 6
     - 0
   * - ``clock_reset``: reset synchronizers, restart stages, divider
     - 55
     - 24
   * - Fabric time register
     - 48
     - 24
   * - Slice reset registers
     - 16
     - 8
   * - Scan output ties and shared reset logic
     - 6
     - 0
   * - Sum with the units kept
     - 21,728
     - 6,876
   * - Flat, as the flow synthesizes
     - 21,368
     - 6,876

The return combine and output buffer came out near their estimate (7,211
cells against 8,000). The offer table and arbiter take 8,941 against 3,500,
because the arbiter compares every pair of the eight candidates in one stage,
and checks each against the last played key and the due time, so that the
select takes a single cycle. The registers, AXI4-Lite slave, clocks and resets
take 5,576 against 3,500, most of it the register file's counters and their
read mux.

Kept and flat counts
~~~~~~~~~~~~~~~~~~~~

With the units kept, the slice has 1.6% and the top 1.7% more cells than flat,
but only 0.2% and 0.3% more area. Nothing crosses a kept border, so the
inverter behind a flop can no longer fold into the gate that reads it in the
next unit. The kept runs have about 930 (slice) and 860 (top) more inverters
and fewer complex gates, so the unit figures read a little high and the flat
count is the size.

The top's flat count also moves with changes elsewhere, because synthesis
trades spare time for area over the whole design. The frozen RTL gives 21,970
cells. With the reset gate and the AXI4-Lite slave's new load enables, the
same target gives 21,368 cells and 0.4% less area, and most of the change lies
in the register file, whose RTL did not change (303 cells fewer with the units
kept). Counts within a few percent of 22,000 are therefore the same top.


Floorplan
=========

The outlines in this section are those of the built layouts: the slice as
rebuilt at commit 0be89f0 and the top floorplan of commit 861e556. The
slice's floorplan takes its size from the synthesized netlist and the top's
from the slice, so the outlines follow the measured size rather than the
planned one.

Slice outline
-------------

The slice's floorplan counts 6,894.5 um2 of standard cells, which are the
39,140 synthesized cells with every flop at the size of its scan twin, and
five SRAMs. The four ``fakeram_256x64`` macros are 16.72 x 42.0 um
(702.24 um2 each) and the ``fakeram7_128x64`` is 16.72 x 21.6 um
(361.15 um2), which makes 3,170.11 um2 of SRAM. At the specification's 54%
utilization, counted over cells and macros, the slice needs
(6,894.5 + 3,170.1) / 0.54 = 18,638 um2.

The height is set for a height-to-width ratio of 0.45 and rounded up to whole
rows. The square root of 18,638 x 0.45 is 91.58 um, so the slice has 340 rows
of 0.27 um, or 91.80 um. The width is then 18,638 / 91.80 = 203.03 um, rounded
up to 203.040 um (470 steps of 0.432 um). That step is the least common
multiple of the 0.054 um site and the 0.036 um and 0.048 um pitches of M3 and
M5, so a slice placed on it keeps its pins on the top's tracks.

The outline is 203.040 x 91.800 um (18,639.1 um2, 54.0% utilization). Placed,
the slice is at 55.9%, and routed it holds 7,622.6 um2 of cells and 76.6 um2
of taps, 58.3% with the SRAMs.

The plan had a slice of 188.352 x 74.52 um for about 24,000 cells
(4,400 um2), with its height chosen to make the slice pitch five pitches of a
17.28 um M8 mesh. The slice came out at 39,140 cells (section Measured
size), with 57% more cell area than planned, so its outline is set from that
area by the rule above, and the top takes its M8 pitch from the slice pitch
instead (section Power).

The SRAMs stand R0 along the south edge. The width is cut into five parts of
40.608 um, and each macro sits at the east end of its part, so that its west
pin edge faces rows of its own, where hold buffers can go. The header SRAM is
the westmost, next to the receiver, and the payload SRAMs follow in index
order. Every macro has a 2 um halo.

Top outline
-----------

The outline is an L, the bounding box less its upper-right quarter, which is
left for the egress mapper's frame buffer. The die is the L itself, a
rectilinear outline of six vertices, so the notch lies outside the die and is
clear on every layer. The left column holds u_slice0 to u_slice5 stacked from
the top, each with its west edge on the die's left edge. The lower-right
quadrant holds the output stage at its top, under the notch's horizontal inner
edge, then u_slice6 and u_slice7. Every slice is R0 with a 44-row channel
(11.88 um) above its north edge, so the slice pitch is 91.80 + 11.88 =
103.68 um (384 rows). A vertical channel of the same 44 rows runs the full
height between the column and the right-hand part.

.. list-table:: Placement (lower-left corners, um)
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - x
     - y
   * - u_slice0
     - 0
     - 518.400
   * - u_slice1
     - 0
     - 414.720
   * - u_slice2
     - 0
     - 311.040
   * - u_slice3
     - 0
     - 207.360
   * - u_slice4
     - 0
     - 103.680
   * - u_slice5
     - 0
     - 0
   * - Vertical channel
     - 203.040 (to 214.920)
     - 0 (to 622.080)
   * - Output stage
     - 203.040 (to 429.840)
     - 207.360 (to 311.040)
   * - u_slice6
     - 214.920
     - 103.680
   * - u_slice7
     - 214.920
     - 0

The bounding box is 429.84 x 622.08 um, twice the column's 203.04 + 11.88 =
214.92 um by six slice pitches. The notch spans x from 214.92 to 429.84 um and
y from 311.04 to 622.08 um, so the L covers 200,546 um2. The eight slice
outlines take 149,113 um2 of it (74.4%). Their cells and SRAMs at the slice's
floorplan fill 80,517 um2, and the top's own cells at its floorplan
(22,614 cells and 4,334 taps) 4,264 um2 more, 42.3% of the L in all. With the
routed slice's cells the share is 45.5%.

The output stage takes the band between the channel above u_slice6 and the
notch, from u_slice3's east edge to the die's right edge (226.80 x 103.68 um),
so it includes the stretch of the vertical channel beside u_slice3. Elsewhere
the vertical channel has no rows and carries wires only, because buffers
beside the upper column would pull the long bundles of u_slice0 to u_slice2
off M7 and into the channel. The horizontal channels have rows, and those
above u_slice0 to u_slice2 end at the column's east edge.

At 44 rows the vertical channel is 27.5 steps of 0.432 um. u_slice6 and
u_slice7 therefore sit on whole sites and M3 tracks but half an M5 track
(0.024 um) off the column's grid, and their M5 north pins fall between the
top's M5 tracks. The router gets a second M5 track pattern over their width
after global routing. The plan's vertical channel of 11.664 um (27 steps)
would have kept them on the column's grid.

Pins and routes
---------------

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - Slice west
     - link_valid, link_sop, link_data and link_credit on M4, spread from
       2.0 to 89.8 um up the edge (67 pins)
   * - Slice north
     - Every other port on M5 (491 pins). clk sits in the middle of the
       edge, with grants, offers and returns east of it and the other ports
       west of it.
   * - Block left
     - Links and credits, link 0 at the top, plane A above plane B. Links 0
       to 5 sit on their slices' own west pins. Links 6 and 7 sit at the left
       end of the channel above u_slice4, link 6 in its upper half, on M4 and
       M6 in turn.
   * - Notch, horizontal inner edge
     - Mapper port on M7, above the output stage, from x = 218.94 to
       383.84 um (323 pins)
   * - Block bottom
     - core_clk on M7 at the foot of the vertical channel (x = 208.98 um).
       Fabric time, resets, AXI4-Lite and test on M7 under u_slice7, from
       x = 217.55 to 410.13 um (208 pins).

A column link port has the slice pin's own shape (0.084 x 0.024 um on M4),
because a deeper pin would run into the slice's blockage beside that pin. The
ports of links 6 and 7 are 0.24 um deep and alternate between M4 and M6 to
fit 134 pins into the channel's 44 rows. Each mapper pin stops 0.1 um short of
the notch edge, because the router treats the notch as an obstruction and
counts a pin that touches it as a short and an end-of-line spacing fault. The
mapper and bottom-edge pins sit on M7 tracks clear of the supply straps.

Links of u_slice6 and u_slice7 run from the left edge along the channel above
u_slice4 and down the vertical channel to their slices' west edges. The return
OR of u_slice0 to u_slice3 is a chain of OR2 gates, one for each bit in each
channel of the upper column: u_slice0 with u_slice1 in the channel above
u_slice1, that result with u_slice2 above u_slice2, and with u_slice3 above
u_slice3. Each gate sits next to its bit's pins, in one of eight strips of the
return pin span, so each of u_slice0 to u_slice2 carries one return bus over
it on M7. Only the chain's output runs on, to the last OR, which joins it
with the buses of u_slice4 to u_slice7. Offers and grants of
the upper slices are left to the router, down the vertical channel or over
the lower column slices on M7, which the slices leave free. u_slice6 and
u_slice7 reach the output stage from below, u_slice7 over u_slice6 on M7, and
fabric time and AXI4-Lite come up from the bottom edge over u_slice7 and
u_slice6 on M7. The Manhattan distance from the middle of u_slice0's grant,
offer and return pins to the middle of the output stage is about 515 um,
close to the 550 um taken for the port budgets.

The counts below are raw tracks of the kit's track plan, before power straps.
M2 has six tracks in each 0.27 um row between the rails.

.. list-table:: Channel tracks
   :header-rows: 1
   :widths: 40 30 30

   * - Channel
     - Tracks
     - One return bus (322 wires)
   * - Horizontal, 11.88 um (M2 264, M4 247, M6 185)
     - 696
     - 46%
   * - Vertical, 11.88 um (M3 330, M5 248, M7 185)
     - 763
     - 42%

A column slice's north-edge signals (491) take 71% of the channel above it,
and 80% where a link bundle of u_slice6 or u_slice7 (67) runs beside them.
The channel above u_slice4 carries both bundles, 625 wires or 90% of its
tracks. The chained OR keeps the return buses of u_slice0 to u_slice3 out of
the vertical channel. Beside u_slice2 that channel then carries at most the
offers, grants, events, reset and scan wires of u_slice0 to u_slice2 (142
each) and the 26 wires common to all slices (fabric time, scan_en and
test_mode), 452 wires on its 763 tracks (59%), besides the clock trunk. Two
unchained return buses alone would take 644 of them.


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
from its clk pin at SS and FF, that holds in all eight placements (see
*Slice clock latency model* below). The top balances each slice's clk pin to
the mean arrival at its own registers less the model's mean latency, at SS
about 570 - 183 = 387 ps. Every sink of both levels then lies within the
100 ps window.

The divider and the axil subtree add about 300 ps to the arrival at the point
where the divider takes its clock. Next to the root that would put the axil
sinks near 300 ps, far ahead of the core sinks, and every crossing path would
need hold padding. The divider therefore takes its clock from the tree at about
570 - 300 = 270 ps, so the axil sinks land near 570 ps, inside the core sinks'
window and below the 714 ps limit. Each clock's sinks stay within 100 ps.

test_mode selects core_clk around the divider through a clock mux wrapper.
The mux's core_clk input takes the divider's feed through delay cells that
stand in for the divider's own delay, so that in shift as well the register
domain's sinks land inside the core sinks' window. Both delays are set on the
extracted wires of the routed top, because the clock tree stage cannot see
the register tree's final delay. Clock gates are ICG cells behind a wrapper,
with their test enable on scan_en.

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

Slice clock latency model
-------------------------

Every slice's clk pin is driven by a BUFx8_ASAP7_75t_L of its own, placed in
the channel right above the pin (on M5 at x = 101.52 um on the slice's north
edge) and joined to it by a stub of at most 2 um. The buffer's input is a net
of the top's tree, so its slew can be anything that the top's clock buffers see
at their own inputs. In top run 9 that was 5.0 to 100.8 ps at FF and 8.5 to
105.9 ps at SS, and the model takes 5 to 105 ps and 8 to 110 ps.

For that drive the model gives the latency from the clk pin to the slice's
registers and SRAM clock pins. The least insertion is the earliest early
arrival at the fastest drive (the sharpest input slew and no stub), and the
greatest is the latest late arrival at the slowest drive (the slowest input
slew and the 2 um stub). Both carry the 5% derates on cells and nets and use
the slice's own extraction. The mean is that of the registers' midpoints at
the middle drive. Latencies count from the pin's arrival, which flat timing
gives at the output of the pin's driver. The pin itself is no timing point, so
the model gives the pin's transition where the clk net reaches the slice's
clock root buffer, 44 um inside the pin. A long wire ahead of the pin, which the
driver's own slew hides, shows there.

.. list-table:: Clock latency model, routed slice of sign-off run D
   :header-rows: 1
   :widths: 16 18 18 18 12 18

   * - Corner
     - Driver input slew
     - Transition
     - Latency
     - Mean
     - SRAM clock pins
   * - SS
     - 8 to 110 ps
     - 25.0 to 31.4 ps
     - 154.5 to 214.6 ps
     - 183.2 ps
     - 166.3 to 207.0 ps
   * - FF
     - 5 to 105 ps
     - 17.5 to 22.2 ps
     - 97.1 to 132.1 ps
     - 112.1 ps
     - 101.1 to 127.7 ps

The drive moves the figures little. At FF the fastest drive gives a transition
of 17.6 to 19.1 ps and 97.1 to 131.0 ps of latency, the slowest 20.7 to 22.2 ps
and 98.2 to 132.1 ps. The spread inside the slice, 35 ps at FF and 60 ps at SS
from earliest early to latest late, is that of its own tree with the derates.

``make clock-model-slice`` writes the model from the routed slice's netlist and
parasitics, one corner a session, without touching its layout. Each session
links the slice below a top of that one buffer and stub, the way flat timing
links the block, so that the timer sees the driver and the hierarchical pin as
in the assembled design. The file, build/slice/views/link_slice_clock.tcl, is
copied into the top's slice views. It sets link_slice_insertion(CORNER,KEY)
for the keys min, max, mean, sram_min, sram_max, transition_min and
transition_max, in ps, and parasitics, the size and path of the SPEF that it
read.

The top's tree takes the SS mean to balance the slice clk pins. The top's clock
report (``make reports-routed``) reads each of the eight placements the same
way and fails a placement whose earliest early or latest late latency lies
outside min to max, or whose transition lies outside transition_min to
transition_max. It also fails when the slices were timed on another extraction
than the model's.


Power
=====

The slice has M1 and M2 rails on its rows, M5 straps of 0.12 um at a 2.7 um
pitch, M6 straps of 0.576 um at a 5.4 um pitch, and M5 straps over the SRAMs'
M4 supply pins. Its supply pins are its M6 straps.

The top has rails in its own rows and M5 straps of 0.12 um at a 5.4 um pitch
in the channels and the output stage. Over every slice it lays M7 straps of
0.544 um at a 10.8 um pitch, VSS 2.0 um and VDD 7.4 um from the slice's west
edge, which take the slice's M6 pins through vias. An M8 and M9 mesh of 1.6 um
straps covers the whole L above them, with VDD and VSS half a pitch apart.
The M8 pitch is the divisor of the slice pitch nearest 10 um,
103.68 / 10 = 10.368 um, so all eight slices see the mesh at one phase. Both
M8 straps of a pitch fall inside every horizontal channel, 1.40 and 6.58 um
above the slice's north edge, where the channel's M5 straps drop onto them.
The M9 pitch is 214.92 / 20 = 10.746 um, so the lower-right quadrant repeats
the column's mesh.

The chip grid meets the M9 straps at bumps on a checkerboard of
42.984 x 41.472 um (four M9 by four M8 pitches), VDD and VSS alternating, and
each bump feeds the two straps of its net nearest its centre. The top's
floorplan writes these 230 points (116 for VDD, 114 for VSS) for sign-off,
which takes them as the power sources.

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
testbench case.

=====================
Bullace-EGM interface
=====================

Every port of the merger is synchronous to core_clk, except the AXI4-Lite
ports and axil_rst_n_out, which are synchronous to axil_clk_out, and the two
reset inputs, which may change at any time. Budgets count from the mean clock
arrival at the block's own registers. Inputs are driven by a
BUFx4_ASAP7_75t_R and outputs drive 8 fF. In shift mode every port has 40% of
the 10 ns shift period each way.


Block ports
===========

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 14 40

   * - Port
     - Dir
     - Width
     - Edge
     - Budget, func
     - Meaning
   * - core_clk
     - in
     - 1
     - bottom
     - none
     - Core clock, 850 MHz
   * - core_rst_n
     - in
     - 1
     - bottom
     - none
     - Core domain reset, active low, synchronized inside
   * - axil_rst_n
     - in
     - 1
     - bottom
     - none
     - axil domain reset, active low, synchronized inside
   * - fabric_time
     - in
     - 24
     - bottom
     - 650 ps
     - Fabric time count
   * - link_valid
     - in
     - 8
     - left
     - 470 ps
     - Beat valid, bit i for link i
   * - link_sop
     - in
     - 8
     - left
     - 470 ps
     - Beat is the header (beat 0) of a cell
   * - link_data
     - in
     - 512
     - left
     - 470 ps
     - Link i in bits [64i+63:64i]
   * - link_credit
     - out
     - 8
     - left
     - 470 ps
     - One pulse per freed slot
   * - mapper_valid
     - out
     - 1
     - notch
     - 530 ps
     - Beat valid
   * - mapper_ready
     - in
     - 1
     - notch
     - 530 ps
     - Mapper takes the beat
   * - mapper_last
     - out
     - 1
     - notch
     - 530 ps
     - Marks beat 1, the second beat of a cell
   * - mapper_data
     - out
     - 256
     - notch
     - 530 ps
     - Four payload beats
   * - mapper_header
     - out
     - 64
     - notch
     - 530 ps
     - Cell header, on both beats
   * - axil_clk_out
     - out
     - 1
     - bottom
     - none
     - Forwarded axil_clk, core_clk divided by 2
   * - axil_rst_n_out
     - out
     - 1
     - bottom
     - 1,180 ps
     - Extended axil reset, for the register master
   * - axil_awvalid, axil_awready, axil_awaddr
     - in, out, in
     - 1, 1, 12
     - bottom
     - 1,180 ps
     - Write address channel
   * - axil_wvalid, axil_wready, axil_wdata, axil_wstrb
     - in, out, in, in
     - 1, 1, 32, 4
     - bottom
     - 1,180 ps
     - Write data channel
   * - axil_bvalid, axil_bready, axil_bresp
     - out, in, out
     - 1, 1, 2
     - bottom
     - 1,180 ps
     - Write response channel
   * - axil_arvalid, axil_arready, axil_araddr
     - in, out, in
     - 1, 1, 12
     - bottom
     - 1,180 ps
     - Read address channel
   * - axil_rvalid, axil_rready, axil_rdata, axil_rresp
     - out, in, out, out
     - 1, 1, 32, 2
     - bottom
     - 1,180 ps
     - Read data channel
   * - scan_en, test_mode
     - in
     - 1, 1
     - bottom
     - 470 ps
     - Scan shift enable and test mode
   * - scan_in, scan_out
     - in, out
     - 36, 36
     - bottom
     - 470 ps
     - Scan chains, bits 4k to 4k+3 for u_slice k and 32 to 35 for the top

The mapper's budgets are the mapper's side of every path. The AXI4-Lite
budgets count against axil_clk_out. There are no AXI4-Lite prot ports.


Links and credits
=================

A beat is a cycle with link_valid high, and each link carries at most one beat
per cycle. link_sop marks the header, beat 0 of a cell, and a cell is exactly
nine beats. Cycles with link_valid low may fall between the beats of a cell.
Cells of one source on one link arrive in key order. The sender starts from
zero credits and may start one cell for every link_credit pulse, from the
cycle after the pulse.

A cell is discarded for the faults below. Each discarded cell raises exactly
one event pulse of its slice (event_malformed, event_bad_key or
event_overflow), counted in the matching register, and so does each beat
outside a cell. A cell that has raised event_bad_key or event_overflow and is
then cut short by a new sop raises event_malformed as well. At the sop beat the
free slot is checked first and the key next. The slice's fabric time F is the
fabric_time port value of the cycle before the header is at the link port.

.. list-table:: Discards
   :header-rows: 1
   :widths: 40 20 20 20

   * - Fault
     - Event
     - Slot
     - Credit
   * - sop while a cell is in progress (the partial cell is discarded and the
       sop starts a new cell)
     - malformed
     - partial cell's slot freed or handed to the new cell
     - one returned for the partial cell
   * - Beat without sop outside a cell
     - malformed
     - none
     - none
   * - sop with no free slot (the whole cell is dropped)
     - overflow
     - none taken
     - none
   * - Source of SOURCES or more
     - bad key
     - freed
     - returned
   * - (F - timestamp) mod 2^24 of 2^22 or more, which covers timestamps
       ahead of F and those 2^22 ticks or more behind it
     - bad key
     - freed
     - returned
   * - Key not strictly above its source's tail key in key order (so an
       overdue tail is below every new key), checked while that source holds
       a cell, queued or still being written
     - bad key
     - freed
     - returned
   * - A write of the cell finds its SRAM's write buffer full (only after a
       cut cell, with three plays in the slice's grant loop). The pulse is at
       the event port two cycles after the cell's last beat is at the slice's
       link port
     - overflow
     - freed
     - returned

A slot is freed by a grant, play or drop, and by a discard. Every cell that
took a slot gives back exactly one credit, also a cell cut short by a new sop
whose slot passes to the new cell. link_credit pulses at most once per cycle,
so credits may trail the frees by a few cycles but are never lost.
After a core reset each slice returns 128 credits as given in section Resets.
Neither kind of overflow can happen with a sender that keeps to its credits
and sends well-formed cells.


Cell order
==========

The mapper port carries each played cell as two beats. A beat moves when
mapper_valid and mapper_ready are both high. Once raised, mapper_valid stays
high and the beat stays unchanged until the beat moves. mapper_data and
mapper_header are zero while mapper_valid is low.

.. list-table:: Mapper beats
   :header-rows: 1
   :widths: 15 15 45 25

   * - Beat
     - mapper_last
     - mapper_data
     - mapper_header
   * - 0
     - 0
     - Payload beats 1 to 4, beat 1 in [63:0], beat 4 in [255:192]
     - Header
   * - 1
     - 1
     - Payload beats 5 to 8, beat 5 in [63:0]
     - Header

Let F be the top's fabric time, the fabric_time port value of the previous
cycle, which FABRIC_TIME shows. A key is due when (F - timestamp) mod 2^24 is
at least PLAYOUT_DELAY. The top holds the last played key L from its play
until (F - L.timestamp) mod 2^24 reaches 2^22, when it is forgotten (STATUS
bit 1 falls). A key that equals L and is not marked overdue is dropped as a
duplicate, and a key that precedes L, is overdue, or lies 2^22 ticks or more
behind F is dropped as late. The top compares against L one cycle ahead, so a
twin granted in the cycle in which L is forgotten still counts as a
duplicate. Every other key is played once it
is due, the lowest key first. A cell is
marked overdue once the slice's fabric time (the fabric_time port value two
cycles earlier) is 2^22 ticks or more past its timestamp, at the latest 130
cycles after that first holds, because the sweep visits each slot once in 128
cycles.

The following hold at the ports:

* While L is held, played keys strictly increase.
* Every cell that a slice accepts is played once or dropped once, and its slot
  comes back as one credit.
* At most one copy of a cell plays.
* A cell whose key is in the top's offer table before it is due is never
  passed by a higher key, so it is not dropped as late unless it becomes
  overdue.
* While CONTROL.enable is clear nothing is granted. Cells wait in the slices,
  and discards and credits go on.

The latencies and the 2.0 cycles per cell are derived in *Bullace-EGM
specification*, section Latency and throughput.


Registers
=========

The AXI4-Lite slave uses byte addresses and ignores address bits [1:0]. Write
address and write data may come in either order or together, and a write is
done once both are held. The slave works on one write and one read at a time.
awready and wready stay low from a write's acceptance until its response is
taken, and arready likewise for a read. bresp and rresp are OKAY (0) or SLVERR
(2).

A write reaches the core domain as a single core-cycle strobe, and bvalid
rises one axil cycle after the edge that sends it. The write has taken effect
there, in its register and in every grant of the arbiter, by the rising edge of
axil_clk_out at which the master first sees bvalid high. This holds while
test_mode is low. With test_mode high the register clock is core_clk itself,
so a new PLAYOUT_DELAY reaches the due check up to two core edges after the
master first sees bvalid. A read samples its
register in one core cycle between its acceptance and rvalid.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 26 8 8 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - RW
     - 0
     - [0] enable. While clear, the arbiter grants nothing. [31:1] read 0.
   * - 0x004
     - PLAYOUT_DELAY
     - RW
     - 0
     - [20:0] delay in ticks. [31:21] read 0.
   * - 0x008
     - STATUS
     - RO
     - 1
     - [0] no returned beat is in the output buffer or on the mapper port, [1]
       last played key held. [31:2] read 0.
   * - 0x00C
     - FABRIC_TIME
     - RO
     -
     - [23:0] the top's fabric time register. [31:24] read 0.
   * - 0x010
     - DUPLICATE_COUNT
     - RC
     - 0
     - Drops of a key equal to the last played key
   * - 0x014
     - LATE_COUNT
     - RC
     - 0
     - Drops of a key that precedes the last played key or is overdue
   * - 0x020 + 4k
     - MALFORMED_COUNT[k]
     - RC
     - 0
     - event_malformed pulses of u_slice k (k = 0 to 7)
   * - 0x040 + 4k
     - BAD_KEY_COUNT[k]
     - RC
     - 0
     - event_bad_key pulses of u_slice k
   * - 0x060 + 4k
     - OVERFLOW_COUNT[k]
     - RC
     - 0
     - event_overflow pulses of u_slice k
   * - 0x080 + 4k
     - BAD_GRANT_COUNT[k]
     - RC
     - 0
     - event_bad_grant pulses of u_slice k, which stay at 0 in operation

RW registers take the bytes whose wstrb bit is set. RO registers ignore
writes and answer OKAY. RC registers are counters. They are 32 bits wide,
saturate at 2^32 - 1, and any write clears them whatever its data and wstrb.
A write to PLAYOUT_DELAY whose new value would set any of bits [31:21] is
answered SLVERR and leaves the register unchanged. Every other address is
unmapped, and an access to it is answered SLVERR with read data 0 and changes
nothing.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests in one cycle
     - Outcome
   * - Pop and join of one source, the queue held one cell
     - The joining cell becomes head and tail. No cell is lost.
   * - Pop and join of one source, the queue held two cells
     - The old second becomes head, and the joining cell becomes second and
       tail.
   * - Pop and join of one source, the queue held three cells or more
     - The old second becomes head, its successor becomes second, and the
       joining cell is linked after the old tail and becomes tail.
   * - Two or more slot frees in one slice (grant and discard, or two grants)
     - All slots return to the free map in that cycle and the credit counter
       adds them all. link_credit pulses once per cycle until the counter is
       empty.
   * - Sweep result for a slot that is freed or taken in the same cycle
     - The result is dropped. A new cell's overdue mark starts clear.
   * - sop inside a cell while the partial cell's slot is the only free one
     - The new cell may take that slot or overflow, and the order is free.
       Either way the partial cell's credit is returned.
   * - Two copies of a cell, both grantable
     - The lower slice (plane A) is granted first, and the other copy is then
       dropped as a duplicate.
   * - A drop and a play both possible
     - One grant per cycle. The lowest grantable key is dropped if it must be,
       otherwise it may play, and the other request waits.
   * - Grant naming a slot that is not its source's head
     - Ignored, event_bad_grant pulses, and offer_count still counts it.
   * - Counter increment and its clear in one core cycle
     - The counter holds 1.
   * - Counter at 2^32 - 1 and an increment
     - The counter stays at 2^32 - 1.
   * - AXI4-Lite write and read of one register accepted in one axil cycle
     - The read returns the old value, and the write takes effect.
   * - Read accepted after a write to the same register was accepted and
       before its response
     - Order free. The read returns the old or the new value.
   * - Read accepted after the write's response was given
     - The read returns the new value.
   * - Write to PLAYOUT_DELAY above 2^21 - 1
     - SLVERR, and the register keeps its value.
   * - Write to a counter with wstrb 0
     - The counter is cleared.
   * - PLAYOUT_DELAY or CONTROL written while cells wait or are in flight
     - The register takes the new value at the core edge after its strobe.
       CONTROL.enable governs the arbiter from that edge, and a new
       PLAYOUT_DELAY reaches its due check two core edges later, so every
       grant from the edge at which the master first sees bvalid uses both.
       Cells already granted complete, and the order of plays does not
       change.
   * - Write accepted just before core reset blocks the readies
     - The write completes with its response and reaches its register before
       the registers enter reset, which then resets the register.
   * - Read accepted just before core reset blocks the readies
     - Order free. It returns the value before the reset or the reset value.
   * - Transfer in progress when the axil domain enters reset
     - No response. A write that has already reached the core domain keeps
       its effect, otherwise it is lost, and the order is free.


Resets
======

Both reset inputs are asynchronous at the pins and are synchronized inside by
two flops. Each must be held low for at least six core_clk cycles with
core_clk running. No port accepts a transfer while the logic behind it is in
reset.

The AXI4-Lite handshake outputs and axil_rst_n_out also pass through one AND
gate each with the axil_rst_n pin, so they go low as soon as the pin does,
without a clock edge and with the register clock stopped. The six-cycle
minimum keeps the pin low until the synchronized reset has taken over at
axil_rst_n_out. After a shorter pulse the pin could release the gate first and
leave a runt pulse on axil_rst_n_out.

After power-up the core ports are defined once core_rst_n has been sampled
low. With core_rst_n low from power-up, mapper_valid is low from the third
rising edge of core_clk and link_credit from the fourth, and both are unknown
before then. The mapper and the link senders must ignore them until then.

.. list-table:: A reset of each domain
   :header-rows: 1
   :widths: 16 28 34 22

   * - Reset
     - Logic reset
     - Ports during the reset
     - axil_clk_out, axil_rst_n_out
   * - core_rst_n alone
     - Slices, arbiter, output buffer, registers and counters. Buffered cells
       are lost.
     - link_credit low and link beats ignored. mapper_valid low, data and
       header zero. awready, wready and arready low, while responses to
       transfers already accepted are still given.
     - Clock runs, axil_rst_n_out stays high
   * - axil_rst_n alone
     - AXI4-Lite slave
     - awready, wready, arready, bvalid and rvalid low from the pin, without
       a clock edge. bresp and rresp are OKAY once the synchronized reset
       has reached the slave. A write in progress as the pin falls is either
       dropped or takes effect whole with no response, because the slave
       takes address and data until its synchronized reset arrives, while the
       readies at the ports are already low. It never lands in part. The
       links, the mapper port and the counters go on working.
     - Clock runs, axil_rst_n_out low
   * - Both
     - Everything
     - Both of the above
     - Clock stopped low while both are in reset, axil_rst_n_out low

.. list-table:: Core reset sequence
   :header-rows: 1
   :widths: 50 50

   * - Event
     - When
   * - Core reset synchronizer output falls
     - At the second core_clk edge that samples core_rst_n low
   * - Slices, arbiter and output buffer in reset
     - From the synchronizer output, each slice's rst_n one core cycle later
   * - awready, wready and arready held low
     - From the second rising edge of axil_clk_out after the synchronizer
       output falls, at the latest
   * - Registers and counters in reset
     - At least two axil cycles after the synchronizer output falls, and
       after any write accepted before the readies fell has reached its
       register
   * - Core domain leaves reset
     - No earlier than the second core_clk edge that samples core_rst_n high.
       A beat outside a cell is counted once core_rst_n has been sampled high
       at five core_clk edges, and one before that may go uncounted.
   * - Readies may rise
     - One axil cycle after the axil domain's copy of the core reset is
       released
   * - First link_credit of a slice
     - No earlier than 64 cycles after its rst_n rises. Then one pulse per
       cycle for 128 credits, plus one for every slot freed meanwhile.

.. list-table:: axil reset and divider sequence
   :header-rows: 1
   :widths: 50 50

   * - Event
     - When
   * - axil_rst_n_out, awready, wready, arready, bvalid and rvalid fall
     - At once with axil_rst_n, through their gates
   * - axil domain in reset
     - At the first rising edge of axil_clk after the output of its
       synchronizer on core_clk falls
   * - Divider held at 0, axil_clk_out stopped low
     - Once both synchronized resets have been asserted for four core
       cycles, and while they stay asserted. axil_rst_n_out is held low for
       as long as the clock is stopped, even where it stopped before the
       output's register had seen an edge (from power-up), so that a master
       sees it low at the first rising edge after the restart
   * - Divider runs again
     - Once either domain leaves reset
   * - axil domain leaves reset
     - After its synchronizer releases, and where the clock was stopped, not
       before the divider has run two axil cycles
   * - axil_rst_n_out rises
     - At a rising edge of axil_clk_out, once axil_rst_n is high and
       axil_rst_n_out has been low at four or more rising edges of
       axil_clk_out, the edge at which it rises included, counted from the
       restart where the clock was stopped

The integrator must:

1. Reset the link senders with core_rst_n. Each sender must be out of reset,
   holding zero credits, within 64 core cycles after core_rst_n rises, and
   must send only on credits.
2. Clock the register master with axil_clk_out and reset it with
   axil_rst_n_out.
3. Write CONTROL and PLAYOUT_DELAY after every core reset, because a core
   reset returns them to 0 and does not reset the register master.
4. Let the mapper treat a core reset as the end of a cell whose beat 0 it has
   taken, because beat 1 will not come.

The first access after each reset ends behaves like any other:

* A cell that the sender starts in the cycle after a slice's first credit is
  accepted and played normally.
* A write and a read presented in the first axil_clk_out cycle in which
  axil_rst_n_out is high are accepted once the readies rise and complete
  normally.
* A write and a read presented in the first axil cycle after core_rst_n rises
  wait while the readies are low and then complete normally. The write lands
  in the registers as they are after the reset.


Slice ports
===========

Every slice output comes straight from a flop, and every input is registered
on entry. The budgets of these ports are given in *Bullace-EGM
specification*, section Slice port budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - clk
     - in
     - 1
     - north
     - core_clk, pin in the middle of the edge
   * - rst_n
     - in
     - 1
     - north
     - The top's registered core reset, synchronous, active low. A link beat
       in the last cycle in which rst_n is low is ignored.
   * - fabric_time
     - in
     - 24
     - north
     - The top's fabric time register, registered once more inside
   * - link_valid, link_sop
     - in
     - 1, 1
     - west
     - As at the block, for this slice's link
   * - link_data
     - in
     - 64
     - west
     - As at the block
   * - link_credit
     - out
     - 1
     - west
     - One pulse per credit
   * - offer_valid
     - out
     - 2
     - north
     - Bit i for offer i. Offer 0 is the lowest key, offer 1 the second
       lowest.
   * - offer_time
     - out
     - 48
     - north
     - Timestamp of offer i in [24i+23:24i]
   * - offer_source
     - out
     - 12
     - north
     - Source of offer i in [6i+5:6i]
   * - offer_slot
     - out
     - 14
     - north
     - Slot of offer i in [7i+6:7i]
   * - offer_overdue
     - out
     - 2
     - north
     - Overdue mark of offer i
   * - offer_count
     - out
     - 2
     - north
     - Grants received, modulo 4
   * - offer_bound_valid
     - out
     - 1
     - north
     - The bound is valid
   * - offer_bound_time, offer_bound_source, offer_bound_overdue
     - out
     - 24, 6, 1
     - north
     - Key of the bound
   * - offer_bound_exact
     - out
     - 1
     - north
     - The bound is exactly the slice's third lowest key and may be granted
   * - offer_bound_slot
     - out
     - 7
     - north
     - Slot of an exact bound, 0 otherwise
   * - grant_valid, grant_play
     - in
     - 1, 1
     - north
     - Grant, play (1) or drop (0)
   * - grant_slot
     - in
     - 7
     - north
     - Slot granted
   * - return_valid, return_last
     - out
     - 1, 1
     - north
     - Returned word, last marks word 1
   * - return_data
     - out
     - 256
     - north
     - Word 0 holds payload beats 1 to 4, word 1 beats 5 to 8, beat 1 or 5
       in [63:0]
   * - return_header
     - out
     - 64
     - north
     - Header, on both words
   * - event_malformed, event_bad_key, event_overflow, event_bad_grant
     - out
     - 1 each
     - north
     - One-cycle pulses, one per discard or ignored grant
   * - scan_en, test_mode
     - in
     - 1, 1
     - north
     - As at the block
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - north
     - The slice's four chains

Offers are updated every cycle. offer_valid[0] is high while the slice holds
a queued cell and offer_valid[1] while it holds two. An offer's overdue bit is
the cell's mark, and for the second cell of a source it is set only while the
source's head is marked too. offer_count counts every grant the slice
receives, applied or ignored, in the same register update that first shows
the grant's effect on the offers, six cycles after the grant is at the grant
port.

The bound is a lower bound for every key the slice holds other than its two
offers, cells that joined after the offers were formed excepted. It is
invalid when the slice holds no key besides the offers. When
offer_bound_exact is high the bound is the third lowest key itself, and
offer_bound_slot is its slot. Once offers 0 and 1 are granted that slot is its
source's head, so the top may grant it as a third offer.

A grant in cycle c names a slot that must be its source's head. A play grant
gives return word 0 (return_valid 1, return_last 0) in cycle c+3 and word 1
(return_last 1) in c+4, in every slice. A drop grant returns nothing. The
return outputs are zero while return_valid is low. The top keeps five rules
that the slice relies on:

* At most one grant per cycle over all slices.
* At most one play per two cycles, so return words never overlap and no slice
  gets plays in consecutive cycles.
* At most three grants outstanding at one slice, counting from grants sent to
  offer_count.
* At most three play grants at one slice in any eight consecutive cycles.
* A grant names only a slot that the slice has offered.


Measurements
============

The testbench prints three figures, measured at the block's ports only. The
top grants a usable key in the first cycle it can, so the figures follow the
pipeline in *Bullace-EGM specification*, section Latency and throughput.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Figure
     - Definition
     - Limit
   * - FIGURE cycles_per_cell
     - In the workload run, over a backlogged window, the cycles between the
       first beats of the window's first and last cells divided by the number
       of cells less one. A window is backlogged while mapper_ready stays high
       and, in every cycle, the reference model holds a due cell that has not
       yet been played.
     - at most 2.0
   * - FIGURE grant_to_offer_cycles
     - The largest value over the eight slices, measured without contention
       with five cells of one source backlogged on one link and no other
       traffic. The two offers and the exact bound let the slice's first
       three cells play without waiting for an offer. The fourth key is first
       seen by the top in the offer that counts the first grant, so the first
       beats of the first and fourth played cells are as far apart as their
       selects. The figure is that distance less one.
     - at most 9
   * - FIGURE due_to_beat_cycles
     - The largest number of cycles from the cycle in which the top's fabric
       time register first makes a waiting key due (one cycle after the
       fabric_time port does) to the cycle in which its first beat is on
       mapper_data, without contention.
     - at most 12

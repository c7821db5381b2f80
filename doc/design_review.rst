=========================
Bullace-EGM design review
=========================

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it and recomputing its budgets. Rows R1 to R16
are that review's findings. Rows S1 to S5 are the cases of a second review, of
the plan as fixed, and their fixes are now in *Bullace-EGM specification* and
*Bullace-EGM interface*. Rows V1 to V5 are the cases of the review of the
closure changes (reset gating, port strip and slice latency model), made
against the requirements and the changed sections alone. Rows W1 to W11 are
faults that the closure runs themselves showed. Rows X1 to X10 are the cases
of the review of the register clock's round, made against the requirements
and the change alone. Rows Y1 to Y7 are the cases of the review of the later
write response and of the output rate over a backlog, made the same way. Each row gives the failing case, its severity, the
fix or the reason for none, and what covers it.


Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Keys 100, 101 and 102 arrive on link 0 and 103 on link 1. Once 100
       and 101 are played, u_slice0 and u_slice4 have both offers granted and
       show nothing for a loop, so 103 plays and 102 is later dropped as late
       on both planes.
     - serious
     - A blind slice stands in with a key below everything it may still
       hold, and no key above a stand-in plays until the slice's offers catch
       up. Drops go on. Since S1 the stand-in is the slice's bound.
     - Testbench run order, and the offer and grant model
   * - R2
     - Source 5 holds head H and second S, and H is popped while N joins. The
       pop reads the old next slot of S, so N is never offered, freed or
       credited, and after 128 such events the link stops. With one cell
       queued the same happens to the head.
     - serious
     - The joining slot and key are forwarded into the popped queue.
     - Testbench run queues at both queue depths, and the slice
       pipeline model
   * - R3
     - If only the long arm gets a repeater stage, a play to u_slice0 in
       cycle 0 and one to u_slice3 in cycle 2 return in the same cycle, and
       the OR merges two cells.
     - serious
     - Every slice has one latency from the top's grant register to the OR
       register. A stage added for one slice is added for all and deepens the
       output buffer.
     - Assertion that no two return buses are nonzero in one cycle, in every
       testbench run
   * - R4
     - In R1's blind window the twin of a played key is compared after a
       later play and counted as late instead of duplicate.
     - minor
     - R1's stand-in rule keeps the last played key unchanged while the
       twin's slice is blind.
     - Every testbench run compares the counters with the reference model
   * - R5
     - The core domain is reset while it holds 120 cells of a link and the
       sender is not. The free map returns to 128 slots but no credit goes
       back, so the sender keeps 8 credits for good. A cell started in the
       first cycle after reset meets a slice still in reset.
     - serious
     - The link sender shares the core reset and starts from zero credits.
       In reset link_credit is low and beats are ignored, and after reset each
       slice returns 128 credits, one per cycle.
     - Testbench run core_reset, a core reset in mid-traffic with traffic
       resumed and a cell on the first credit
   * - R6
     - With core_rst_n alone held low, a write of PLAYOUT_DELAY is answered
       OKAY and lost.
     - serious
     - The core reset is registered into the axil domain, and awready, wready
       and arready stay low while it is asserted and one axil cycle after.
     - Testbench run core_reset, a write and a read during a core reset alone
       and in the first axil cycle after it
   * - R7
     - From an unknown start the divider's toggle flop stays unknown in
       four-state simulation, axil_clk never rises and every AXI4-Lite output
       stays unknown after reset.
     - serious
     - The divider is held at 0 while both domains are in reset, and the axil
       reset, synchronized on core_clk, is released only after the divider has
       run two axil cycles.
     - Four-state reset simulation, and testbench run axil_reset on the netlist
       from random start states
   * - R8
     - Bit 22 of a timestamp flips on plane A. The cell is queued ahead of
       its successors, the slice offers a slot that is not its source's head,
       and a grant then frees a slot twice or links two queues. A future
       timestamp blocks its source's queue until the link runs out of credits.
     - serious
     - The slice discards a cell whose timestamp is ahead of its fabric time
       or 2^22 ticks or more behind it, or whose key does not follow its
       source's tail key. A grant that names no head is ignored and raises
       event_bad_grant.
     - Testbench run errors, a corrupted timestamp and a corrupted in-range
       source on one plane, with the other plane's copies played in order
   * - R9
     - mapper_ready is low for 2^23 ticks. The buffered cells then look like
       the future to the half-range compare, nothing is due, and all links
       stay stalled for another 2^23 ticks.
     - serious
     - A sweep marks cells overdue at 2^22 ticks. Overdue keys compare lowest
       and are dropped as late.
     - Testbench run stall, across more than 2^22 ticks of fabric time
   * - R10
     - The output buffer has one cycle of margin. Each cycle added to the
       grant-to-beat path costs about 0.2 cycles per cell at 10 beats.
     - minor
     - The buffer holds at least 10 beats plus one per added cycle.
     - Testbench run workload, FIGURE cycles_per_cell at most 2.0
   * - R11
     - With a playout delay of 2^22 ticks the played key is forgotten at once
       and its twin plays too.
     - minor
     - PLAYOUT_DELAY holds at most 2^21 - 1 ticks, and a larger write is
       refused with SLVERR.
     - Testbench run registers, at the largest value and one above it
   * - R12
     - Withdrawn. Port delays counted from the clock edge at the block's
       clock port left the mapper outputs 61 to 103 ps short after 550 to
       590 ps of insertion.
     - withdrawn
     - Budgets count from the mean clock arrival at the level's own
       registers, as sign-off counts block ports, so insertion is not charged
       to them. Registers on port paths sit within 5% of the period of that
       mean.
     - signoff timing and clock checks at both levels, and the flat timing
       of the assembled block
   * - R13
     - Beside u_slice1 the vertical channel would carry two slices' 413
       signals each, 845 wires against 770 tracks in 12 um.
     - serious
     - The return OR is chained, one junction per channel, so a channel
       carries one return bus. The mapper pins sit on the notch's horizontal
       inner edge.
     - Global route of the top at the specification's floorplan, with no
       overflow. Open: a trial global route of the placed top left 62,920
       gcell edges over capacity beside u_slice1 and u_slice2 (run record
       *Top trial global route*). Synthesis had flattened the chained OR, so
       no junction stood in the upper channels. With the OR's gates regrouped
       by the floorplan and no rows beside the upper column, 993 edges remain
       (run record *Top global route congestion*)
   * - R14
     - Spending the two spare latency cycles takes the output to 2.2 cycles
       per cell, and unequal stages break the OR.
     - minor
     - The spares are not spent on stages (R3, R10).
     - As R3 and R10, and testbench run latency
   * - R15
     - 12 um is 44.4 rows and a 78 um slice is 288.9 rows, so the six column
       slices see the M6 and M8 straps at five different phases.
     - minor
     - Channels of 44 rows (11.88 um) and a slice pitch that is a whole
       number of the top's M8 strap pitches. As built the slice grew to 340
       rows, so the pitch is 103.68 um, ten pitches of 10.368 um M8 straps.
     - The project's floorplan check of channel widths and slice pitch, and
       signoff's grid check at the top
   * - R16
     - Taking the divider's clock next to the root puts the axil sinks at
       about 300 ps against 550 to 590 ps for core sinks, which costs hold
       padding on every crossing path.
     - minor
     - The divider takes its clock at about 270 ps into the tree, so the axil
       sinks land in the core window, within 714 ps.
     - The project's insertion and skew report for both clocks
   * - S1
     - One blind slice stops all plays. Its stand-in, the last granted key,
       is below every playable key, so every blind spell halts plays for a
       whole loop.
     - serious
     - The slice gives a bound on its other keys (offer_bound ports), and a
       blind slice stands in with that bound. Plays stop only while the bound
       is the lowest candidate.
     - Testbench run workload, FIGURE cycles_per_cell, and testbench run
       review_order
   * - S2
     - The sweep marks a second overdue while its head is not, so the slice
       offers the second ahead of its head. The top grants it and the slice
       ignores the grant without counting it, so offer_count never catches up
       and the slice stays blind for good.
     - serious
     - A second counts as overdue only while its head is marked too
       (offer_overdue ports), and offer_count counts every grant, applied or
       ignored.
     - Testbench run stall, BAD_GRANT_COUNT checked at 0 in every testbench
       run, and the slice pipeline model
   * - S3
     - During a joint reset axil_clk_out stops, so a register master clocked
       by it sees no edge while reset is asserted and is never reset.
     - serious
     - The block drives axil_rst_n_out, low for at least four axil_clk_out
       cycles after the clock starts, and the register master is reset by it.
       From power-up the divider could stop before that output's register
       had an edge, which left it and the slave's handshakes at their
       power-up values while the clock was stopped. The cleared restart delay
       now also holds axil_rst_n_out low, and the reset gates the handshakes
       directly.
     - Testbench run axil_reset, a joint reset with the master on
       axil_rst_n_out, and the four-state reset simulation
       (``make reset-x``), whose joint release failed before the fix
   * - S4
     - A sender that leaves reset a few cycles after the slice misses the
       first of the 128 credits, which are then lost for good.
     - serious
     - The slice waits 64 cycles after its reset ends before returning its
       credits, and the sender must be out of reset within those 64 cycles.
     - Testbench run core_reset, with the sender released at the latest allowed
       cycle
   * - S5
     - A write accepted just after the core registers entered reset is
       answered OKAY and lost.
     - serious
     - The readies are blocked from the core reset synchronizer's output
       first, and the core registers' reset asserts at least two axil cycles
       later, so a write accepted before the block always reaches its
       register.
     - Testbench run core_reset, writes in every cycle around the core reset's
       assertion


Testbench runs
==============

The rows above name these runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it drives
   * - workload
     - Sustained traffic on all eight links with backlogged windows. Prints
       FIGURE cycles_per_cell and gives the activity for power.
   * - latency
     - A backlog on one link pair and due-time steps without contention.
       Prints FIGURE grant_to_offer_cycles and FIGURE due_to_beat_cycles.
   * - order
     - The ordering cases of R1, R4 and S1, bursts and a late-copy stream.
   * - queues
     - R2, the same-cycle pop and join at both queue depths on both planes,
       with the playout delay swept.
   * - errors
     - Malformed cells, bad keys, overflow and copies corrupted on one plane
       (R8).
   * - core_reset
     - A core reset alone in mid-traffic, a cell on the first credit, and AXI4-Lite
       accesses around the reset and in the first cycle after it (R5, R6, S4,
       S5).
   * - axil_reset
     - An axil reset alone and a joint reset in mid-traffic, with an access in
       the first cycle allowed after each (R7, S3).
   * - registers
     - The register map, access types, collisions and the PLAYOUT_DELAY limit
       (R11).
   * - stall
     - A mapper stall across more than 2^23 ticks of fabric time and the
       overdue sweep (R9, S2).
   * - random
     - Fabric time wrap, random mapper backpressure and gaps inside cells.

The offer and grant model and the slice pipeline model are described in
*Protocol models*.


Review of the interface changes
===============================

The fixes of S1 to S5 changed the slice's ports (the bound, offer_overdue,
offer_count of every grant), added axil_rst_n_out, the 64-cycle credit wait
and the reset ordering, and settled the return latency and the register map.
The change was reviewed like the plan, against the requirements alone, with
concrete cases. C1 to C6 below name the parts of the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - Both offers are the head and second of one source, so the bound is
       offer 1's key. Source k is only on link k and stamps pairs of cells at
       consecutive ticks. Once offer 1 plays, the stand-in equals the last
       played key and no slice plays for five cycles: 4.5 cycles per cell.
     - serious
     - Fixed. Each source keeps its third key in registers, and the bound is
       the lower of that key and the lowest other head.
     - Testbench run order prints the rate in this pattern (2.915 cycles per
       cell with one source, 2.153 with two)
   * - T2
     - Two offers with two grants outstanding cannot reach 2.0 cycles per cell
       with the planned loop: three consecutive keys in one slice leave four
       idle cycles, and random traffic measures 2.32 to 2.39 in a cycle model.
     - serious
     - Fixed by the third offer (rows U1 to U3): the exact bound can be
       granted, with three grants outstanding. The slice still offers its two
       lowest keys, as the requirements say, and publishes the third as its
       bound.
     - Testbench run workload, 2.000 cycles per cell at seeds 1 to 4 (run
       record *Workload throughput*)
   * - T3
     - The bound's overdue mark is not gated by the head's, so a third cell
       marked first makes an overdue stand-in that stops plays for up to 127
       cycles.
     - minor
     - Not present in the RTL: the bound is a source's second (gated by its
       head), another source's head, or offer 1's key with its gated mark.
     - Testbench run stall
   * - T4
     - The delay line of C5 is specified only as at least two axil cycles.
       Clocked on axil_clk it stops during a joint reset; a release delayed
       too far loses the first write after reset.
     - minor
     - The line is built of core_clk flops, and the readies open only after
       the line has cleared, so no write is accepted before the registers
       leave reset.
     - Testbench run core_reset, writes in every cycle around assertion and
       release
   * - T5
     - axil_rst_n_out has no stated value while the divider is held, and
       from axil-domain flops it may stay high at the first edge.
     - minor
     - The divider is held only after four core cycles of joint reset, so the
       register domain and axil_rst_n_out see the reset before the clock
       stops. In four-state simulation the output is unknown during the very
       first power-up reset, before the divider has run.
     - Testbench run axil_reset; four-state reset simulation (not yet run)
   * - T6
     - How byte strobes apply to the PLAYOUT_DELAY range check and to counter
       clears was not stated.
     - minor
     - Settled in *Bullace-EGM interface*, section Registers.
     - Testbench run registers

The review found C2 (the overdue second and offer_count of every grant), C4
(the credit wait), C6 (return latency and register map) and the intent of C3
sound, and the SRAM write bandwidth sufficient at two plays per eight cycles
for one slice.

Review of the third offer
=========================

To answer T2 the exact bound became a grantable third offer, with three
grants outstanding at one slice. That change was reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - U1
     - A first draft made the slice's last granted key its stand-in once
       every visible key was granted. A slice holding one lone duplicate
       then stands in with a key at the last played key after its drop, and
       with plane B 1,000 cycles behind, cells waited about 993 cycles after
       they were due, filling plane A's slices to 113 of 128 cells.
     - serious
     - Fixed before the RTL landed: with every visible key granted, the
       stand-in is the bound's key if the bound is valid, and there is no
       stand-in otherwise.
     - Testbench run order (blind slice at 2.153 cycles per cell with two
       sources), the offer table's assertions
   * - U2
     - After the exact bound is granted the slice stands in with that key
       for the rest of the loop, so three consecutive keys in one slice
       still leave a gap of five cycles, and with a weak bound two keys do.
       A cycle model gives 2.21 to 2.33 cycles per cell on random traffic,
       against about 2.01 with exact third and fourth keys.
     - serious
     - Open. Each source now keeps its third key, so the bound is exact in
       every case and the workload run, whose keys follow each other over
       the links, reaches 2.000 at seeds 1 to 4. Once the exact bound is
       granted the slice still stands in with it, so three consecutive keys
       in one slice stop plays for three or four cycles, and random links
       give about 2.3 cycles per cell (rows Y5 to Y7).
     - Testbench run workload, FIGURE cycles_per_cell; run order, a listed
       miss
   * - U3
     - With three plays per loop a slice's payload SRAMs are read 6 cycles in
       8, and every write buffer peaks at exactly two entries. One cut cell
       from a malformed sender then overflows a buffer and corrupts the next
       good cell's data.
     - serious
     - A write that finds its buffer full discards its cell, which is then
       counted as an overflow, so no good cell returns corrupted data. The
       grant loop must stay at 8 cycles or more.
     - Testbench run errors, the slice's write buffer assertions

The review found the granted exact bound always to be its source's head when
its grant arrives, since grants are applied in order and a later arrival
below it is already due and late, and found offer_count modulo 4 sufficient
for three grants outstanding.


Closure changes
===============

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - The gate from axil_rst_n to the AXI4-Lite outputs is timed with 1,180
       ps in and 1,180 ps out against axil_clk_out, which leaves 2,352 -
       2,360 ps before the gate's own delay under the present two-cycle
       bound from the pin. It fails on every layout.
     - serious
     - The gated ports get a max delay of their own from axil_rst_n, three
       core periods, with its reason in the constraints. The pin keeps a
       bound for setup and no false path, and only hold is cut.
     - Sign-off timing, func and shift
   * - V2
     - The top's clock report compares the midpoint of early and late at
       each slice with the model's earliest early and latest late. Like for
       like, SS also leaves the model, and four placements come 17 to 25 ps
       later inside than the other four. A model at one clk transition
       bounds one side only.
     - serious
     - Every slice clk pin is driven by one buffer cell on a short stub. The
       model gives its least insertion at the fastest and its greatest at the
       slowest clk transition that the top allows, at SS and FF, and the
       report compares like for like.
     - The top's clock report and its failing case
   * - V3
     - Gating the AXI4-Lite or mapper ports from core_rst_n drops a read
       response that the master never saw accepted, or leaves a master that
       saw arready high waiting, and the mapper's 322 outputs see the pin at
       different times and take a beat partly zeroed.
     - serious
     - Only axil_rst_n gates ports. A core reset alone keeps the synchronous
       blocking, and the interface states when mapper_valid and link_credit
       are defined after power-up.
     - Reset testbench runs power_up and core_pulse
   * - V4
     - The raw pin in the slave's flops puts an unsynchronized reset into
       about 60 of them. A master reset in mid-transfer can load data_q in
       part, since its enable follows a valid that is falling, and send a torn
       write into the running core domain.
     - serious
     - The gate wrapper sits on the port nets only. Address and data load on
       every edge until held, so a late valid decides only whether a
       transfer is taken. A transfer held whole as the pin falls may take
       effect with no response.
     - Reset testbench run torn_write, sign-off crossings
   * - V5
     - At a four-cycle reset pulse, in the late divider phase, the
       synchronized reset falls within tens of ps of the pin's rise and
       leaves a runt high pulse on axil_rst_n_out and the idle readies.
       Zero-delay simulation cannot show it.
     - minor
     - The minimum pulse is six core cycles, and a reset alone at that pulse
       is tested in both divider phases.
     - Reset testbench runs axil_pulse and core_pulse
   * - W1
     - The column slices' 396 link inputs and 6 credits met a slice pin at
       the die's edge with no top buffer and no wire, so sign-off found 402
       ports without a buffer and 402 nets without parasitics.
     - serious
     - The column stands 3.888 um in, and each such port meets one buffer in
       that strip, which alone meets the slice pin. No layout with the strip
       has routed clean yet.
     - Floorplan check slice_port_nets and its two failing cases; sign-off
       electrical and parasitics once routed
   * - W2
     - A cut write in the reset testbench (run cut_write): a master still
       drives the rest of a half-taken write at the first edge after
       axil_rst_n falls, the slave's internal ready is still high, and the
       write lands with no response although the ports showed the ready low.
     - minor
     - Kept as designed, because gating the slave's flops with the raw pin
       would put an unsynchronized reset into them. The interface states
       that such a write lands whole with no response, never in part.
     - Reset testbench runs torn_write and cut_write (listed open)
   * - W3
     - Sign-off's extraction read hold up to 40.5 ps worse than the flow's on
       the register domain's nets, 18.8 ps on the scan enable's tree, and 14
       to 20 ps on four link credits whose port nets had no wire.
     - serious
     - The ECO's margins are set from the correlation table (45, 25 and
       10 ps), and the flat reports also run on sign-off's SPEF.
     - Run record *Extraction correlation between the flow and sign-off on
       the final layouts*, make reports-signoff
   * - W4
     - Setup at the fabric_time input registers was +9.9 ps at SS on run 9.
       Their paths carried six HB delay cells (314 ps at SS) from hold
       repair after the tree, yet had 97 ps of hold slack at FF once routed,
       and their capture clock came 69 ps before the reference register at
       SS and after it at FF.
     - minor
     - The tree stage's global routes took the ch5 region's clock 43 ps late
       at FF, which the routed layout did not. The routing stage now takes
       out the tree stage's hold buffers and repairs hold again on global
       routes, which agree with the extraction to about 2 ps. Not yet judged
       on a final layout.
     - Run record *Top routing closure at the channel mouths*
   * - W5
     - The router's setup repair after the tree sized every cell together,
       and on run 10 it was taken back whole (timed in full it ended at
       -481 ps), leaving the misses.
     - serious
     - The tree and routing stages repair the failing paths alone.
     - Run table, top run 10
   * - W6
     - Runs 10, 12 and 13 left 19 to 31 router faults within about 1 um of
       the column's east edge in the channels above u_slice4 and u_slice5,
       and above u_slice7.
     - serious
     - The mouths were packed with repeaters, tree-stage hold buffers and
       balance pads on a double-spacing rule. With hold repaired on global
       routes, pad nets on the default rule and the slice corners kept free
       of cells, runs 15 and 16 routed clean. The ECO's cells, patched into
       the same mouths, still leave faults (open).
     - Run record *Top routing closure at the channel mouths*
   * - W7
     - The block's Liberty reads setup about 2 ps optimistic against flat
       timing at the link, fabric_time and AXI4-Lite inputs, because its
       input-slew dependence is shallower than the flat path's.
     - minor
     - The arc comparison allows 1% of the delays an arc stands for, at
       least 1 ps, which covers it. The integration notes give the model's
       conventions.
     - make views-compare, make views-compare-bad
   * - W8
     - The constraints count the port budgets from the register nearest the
       mean clock arrival, and pick it when they are read. The ECO read them
       before extraction and picked a register 16.9 ps earlier than on the
       extracted wires, so the link inputs of u_slice7 read +0.2 ps in the
       flow where sign-off read -16.7 ps (top run 21).
     - serious
     - The closing rounds read the constraints of both modes again after
       every extraction. The ECO itself still reads them before extraction.
     - Run record *Top closing rounds after the ECO*; sign-off slack
   * - W9
     - The top alone, as the flow and sign-off time it, sees only its own
       registers, whose mean clock arrival is earlier than that of all the
       block's registers, most of which are inside the slices. Flat on
       sign-off's extraction, the output ports' hold at FF read 46.2 ps
       lower than sign-off's at the mapper outputs in func and 54.3 ps at
       scan_out[34] in shift: 5 ends missed in func (-6.7 ps) and 2 in shift
       (-16.5 ps) on top run 25, where sign-off passed.
     - serious
     - The flat-budget round gives every output that counts from the core
       registers a 60 ps hold requirement, and delay cells on its own net
       where it misses it (587 cells on top run 26). Flat hold then passes.
     - make reports-signoff; run record *Top flat budgets and the whole
       sign-off*
   * - W10
     - core_clk reached the latest slice registers 601.0 ps after the port
       at SS flat on sign-off's extraction (u_slice7 and u_slice5), over the
       595 ps of the specification, where the flow's extraction read 576.5
       ps (top run 25).
     - serious
     - The clock root, ahead of every sink of both clocks, is the SLVT
       flavour of the same cell, which brings every sink about 9 ps earlier and
       leaves every path's slack as it was: 591.9 ps on top run 26.
     - make reports-signoff
   * - W11
     - The clock tree stage balances the register domain on estimated wires,
       with the forwarded clock's port wire still on the clock mux. The ECO's
       port buffer and the extraction then bring that domain about 140 ps
       earlier at SS, while the core domain moves under 20 ps. On sign-off's
       extraction of top runs 26 and 27 the register domain lay at 466.9 to
       530.5 ps against the core's 520.4 to 591.9 ps, and both clocks
       together spread 125.0 ps at SS and 127.3 ps at FF.
     - serious
     - The register clock's round pads the divider's clock pin and the clock
       mux's shift input on the extracted wires after the flat-budget round.
       Both clocks then spread 73.4 ps at SS and 97.3 ps at FF on sign-off's
       extraction (top run 28).
     - make reports-signoff; run record *Register clock window*
   * - X1
     - The round chooses its counts on the flow's extraction, which reads the earliest core register
       22 ps earlier than sign-off's and the register domain 11 to 16 ps earlier. At FF it sees a
       window of 72.2 ps and stops at two cells ahead of the divider, while sign-off's extraction reads
       97.3 ps (register domain from 292.9 ps against the core's 326.2 to 390.2 ps). That leaves 2.7 ps
       to the 100 ps limit, which a clean rebuild can use up, since its figures are only held within 2%
       (about 8 ps at 390 ps).
     - serious
     - The per-corner offsets that ``make reports-correlation`` measures on the last final layout
       should be added to the windows before the count is chosen, with a few ps kept in hand. On
       sign-off's figures a third cell gives about 87.6 ps at SS and 82.2 ps at FF, but only once X2
       and X3 are dealt with. A more lasting fix, still to be tried, takes the divider's feed from a
       trunk stage, so that both clocks cross the long stages that the two extractions read
       differently.
     - ``make reports-signoff``, figure skew_both_clocks at FF
   * - X2
     - best_count weighs the window alone and has no bound on setup or insertion. Taken on sign-off's
       figures as X1 proposes, it adds a third cell ahead of the divider. That moves the launch of
       ``u_axil_slave.write_word[4]`` about 27 ps later at SS, derate included, and turns the path's
       +3.8 ps on the flow's extraction into about -23 ps. On the shift side the same rule would take a
       seventh cell (an estimated 85.7 ps against 91.5 ps at the worse corner) and put the register
       domain's latest shift sink near 606 ps at SS, over the 595 ps limit that applies in shift
       because that clock bypasses the divider.
     - serious
     - best_count should reject any count that puts the latest register sink at SS past 714 ps in
       func or 595 ps in shift. It should also reject any func count whose added delay at SS exceeds
       the worst setup slack out of the register domain. After each settle the round should check
       setup on the flow's extraction and stop with an error if it is negative.
     - Integration tables (shift insertion of the register domain against 595 ps). The eco7_after
       setup lines are only printed.
   * - X3
     - The worst setup on the flow's extraction is now +3.8 ps, from ``u_axil_slave.write_word[4]``
       to ``u_register_file.playout_delay[11]``. That path still carries seven hold delay cells (about
       430 ps). The ECO added them at its 45 ps margin while the register domain launched about 50 ps
       early in func and about 150 ps early in shift. The round moves the launch 51.6 ps later at SS
       and removes none of them, so a rebuild that costs this path 4 ps fails the flow's flat setup
       report, and the surplus cells count against the 10% hold buffer limit.
     - serious
     - The pads should go into the ECO ahead of its hold repairs, as the second trial in *Register
       clock window* does, so that the 45 ps repair sees both domains where they stay. Otherwise the
       round should remove hold cells on paths out of the register domain wherever hold still clears
       45 ps without them. Sign-off reads this capture about 39 ps later (*Extraction correlation
       between the flow and sign-off on the final layouts*, section The trunk's long stages), so the
       flow's flat report is where the failure would show.
     - ``make reports-routed``, flat setup in func at SS, and the round's paths report
   * - X4
     - The round reports the shift window on the flow's extraction alone (85.4 ps at SS and 77.6 ps at
       FF). Sign-off's shift figures were not taken. As an estimate from run 27's integration tables
       (227.2 and 179.7 ps) and six cells at 25.4 and 14.7 ps, the register domain in shift lies near
       517 to 581 ps at SS and 299 to 335 ps at FF. That gives about 91.5 ps at FF and leaves 14 ps to
       the 595 ps limit at SS, both passing by margins that rest on the estimate.
     - minor
     - The integration tables should be built on the round's sign-off extraction before the round
       lands, and their shift rows added to the run record. If the FF shift window comes out above
       about 95 ps, the correlation offset of X1 applies to the shift count as well.
     - Integration tables, shift rows for skew of every balanced sink and register domain insertion
   * - X5
     - The round never checks its own result. skew_limit is set and never read, the final windows are
       only printed, and the make rule only filters the log, so eco7 is written whatever the window or
       setup slack. If a measured gain comes out under 5 ps (for example a pad legalized far from the
       divider), the 5 ps floor lets the second round add up to ten more cells on that side unchecked.
     - minor
     - The round now stops without its database when both clocks spread over 100 ps in either
       mode at either corner on the flow's extraction, or setup misses in any scene. The allowance of
       X1 and a check on the measured gain are not in it.
     - ``make eco-top-bad`` (no delay cell allowed: stops at 133.5 ps in func at SS)
   * - X6
     - One risk is that axil_clk_out stays where it was while the register flops move. In fact
       port_buffer_axil_clk_out takes its input from the clock mux's output, below both sets of pads,
       so the port moves with the register domain (51.6 ps at SS and 30.0 ps at FF in func, about
       150 ps in shift). The AXI4-Lite budgets of 1,180 ps count against axil_clk_out with its
       propagated latency, so every port path keeps its slack.
     - none
     - No change is needed. The reset gate paths from axil_rst_n are bounded with
       -ignore_clock_latency and do not see the clock. The hand-off views are made after the final
       stage, so their latency for axil_clk_out follows the round.
     - Sign-off's port budget check, and the integration tables' port table
   * - X7
     - Paths from core registers into the register domain lose hold as the capture moves 51.6 ps
       later at SS and 30.0 ps at FF. That includes the synchronized axil reset and run_delay[6] into
       axil_reset_q, whose two-cycle exception keeps a same-edge hold check. The round mends D, SI and
       SE of every register-domain flop to 10 ps and found no miss, and sign-off's hold stayed at
       +4.3 ps at SS and +3.6 ps at FF.
     - none
     - These launches cross the trunk's long stages and the register domain does not, so sign-off's
       extraction reads them later and 10 ps is enough, unlike the 45 ps needed in the other
       direction. Both the register domain's resets and the synchronizers are synchronous, so no
       recovery or removal check escapes the D pins.
     - ``make reports-signoff``, hold in func at SS and FF
   * - X8
     - The divider's toggle path starts and ends at its own flop, so the later clock cancels out. Its
       hold input comes from joint_delay on core registers near 520 to 590 ps at SS and is captured at
       the divider's clock pin. That pin is still a few hundred ps earlier (about 270 ps in the
       specification, section Clocks, plus 51.6 ps), which leaves setup and hold slack of hundreds of
       ps. The divider and run_delay still change on the same core edge, so the phase that the
       restart exception relies on is kept.
     - none
     - No change is needed. The divider's clock pin stays far below 595 ps, and the register domain's
       latest sink, 582.1 ps at SS, stays below the 714 ps limit through the divider.
     - Flat timing in func, and the restart assertion in clock_reset in every simulation
   * - X9
     - In shift the register domain's capture moves about 150 ps later at SS and about 88 ps at FF.
       Scan paths from core flops into register-domain SI pins, and scan_en into their SE pins, lose
       that much hold. Both pin classes are in the round's 10 ps repair, and paths out of the register
       domain gain the same amounts.
     - none
     - Sign-off counts scan_en's input delay from a mean arrival 22 ps later and reads the register
       domain only 11 to 16 ps later. These ends therefore read no worse on sign-off's extraction, so
       the 25 ps margin needed for the offer table's SE pins is not needed here.
     - ``make reports-signoff``, hold in shift at FF, and the scan shift simulation
   * - X10
     - At TT a BUFx4 adds about 20 ps, between its 25.9 ps at SS and 15.1 ps at FF. Interpolated, the
       register domain comes about 15 to 20 ps before the earliest core sink, and the window stays
       below its FF figure.
     - none
     - No change is needed. TT is not a sign-off corner for any target.
     - Not covered, since no run times TT
   * - Y1
     - With the write response a register cycle later, every write takes two
       more core cycles, and the stall run's overdue pair (ts 893b3c, source
       3) came out equal to a key that the run's traffic had played 2,400
       cycles before, so the run reported it as played though it was dropped.
     - moderate
     - The testbench's keys of that case no longer meet earlier traffic.
     - Testbench run stall, seeds 1 to 4
   * - Y2
     - No test held the claim that a write governs the arbiter once the
       master sees bvalid. The reference model takes either register value
       for 16 cycles, and the old slave passed every run.
     - moderate
     - Sweeps of a PLAYOUT_DELAY write and a CONTROL write over 48 phases
       against an arriving due cell. The PLAYOUT_DELAY sweep fails on the old
       slave. The CONTROL sweep passes on it with no cycle to spare and fails
       with enable one cycle later.
     - Testbench run registers
   * - Y3
     - With test_mode high the register clock is core_clk, the master sees
       bvalid one core cycle after the write fires, and a play granted at
       that edge still used the old PLAYOUT_DELAY.
     - minor
     - The interface states that the timing holds while test_mode is low, and
       what it is otherwise.
     - Not covered
   * - Y4
     - In RTL simulation the divided clock rises after the core flops have
       updated, so in one divider phase a core-to-register-domain crossing is
       sampled a core cycle early. A write accepted at the second register
       edge after the core reset's synchronizer falls then reaches its
       register with no cycle to spare before the register reset.
     - minor
     - None yet. A simulation-only divider that updates ahead of the core
       flops would show the silicon's timing.
     - Not covered
   * - Y5
     - Three consecutive keys in one slice stop plays: keys 100, 101 and 102
       on link 0 and 103 on link 1 give first beats 2, 2, 5 and 2 cycles apart
       (6 with the twin slice), and keys on random links play at 2.22 to 2.31
       cycles per cell, where the specification claimed four keys and 2.000.
     - serious
     - The specification now states the three-key stop and the measured
       rate. The fault is open.
     - Testbench run order, a listed miss
   * - Y6
     - A fourth key from each slice, used as the stand-in once the exact
       bound is granted, is a valid lower bound in every case (new arrivals
       and overdue marks as for the bound), but still leaves 2.09 to 2.13
       cycles per cell on random links, since four keys in one slice within
       a loop stop plays. With v grantable keys at a slice and a grant loop
       of 9 cycles from select to select, a run of more than v keys stalls
       unless 2v is at least 9, so one cell every two cycles on random links
       needs five grants outstanding or a loop of six cycles.
     - serious
     - Open. The requirement's rate on such traffic needs a change of the
       architecture and of the slice's area ceiling.
     - Testbench run order on the trial RTL (run record *Output rate over a
       backlog: a fourth key from each slice (trial)*)
   * - Y7
     - No mend fits the slice's area. The fourth key costs 888 um2 of cells a
       slice (the outline would grow from 18,639 to 20,372 um2 at 54%). Taken
       from the root's keys alone it costs 51 um2 and gains nothing, and
       lower bounds after the first tournament stage cost 364 um2 for 2.12 to
       2.16. The top alone cannot tell a slice holding 102.5 from one holding
       200 until the first grant's pop shows.
     - moderate
     - None. The trial is recorded.
     - Synthesis of the trial and its variants

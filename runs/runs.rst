Run table
=========

Every row is one run of the flow or the testbench on the commit named. Slack
is at the SS corner in func mode with ideal clocks, 35 ps setup and 10 ps
hold uncertainty and 5% OCV, from placement parasitics unless the stage says
otherwise. Area is the outline's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis, SOURCES 32 and 24
     - link_slice
     - 3e12e0a
     - synthesis
     - met by estimate
     - \-
     - \-
     - \-
     - \-
     - 46,164 / 38,631 cells
   * - slice placement
     - link_slice
     - 06925de
     - placed, four chains
     - +65.9
     - 0
     - -9.2
     - \-
     - not run
     - 17,460 (196.56 x 88.83)
   * - slice trial global route
     - link_slice
     - 06925de
     - global route (trial, outside the flow)
     - +36.1
     - not measured
     - \-
     - 0 (worst gcell 118%)
     - not run
     - 17,460
   * - first top placement, 32-source slice
     - egress_merger
     - bf9c938
     - placed
     - -222, then +123.8
     - -4,867, then 0
     - -9.3
     - \-
     - not run
     - 208,300 (L)
   * - top trial global route
     - egress_merger
     - bf9c938
     - global route (trial, outside the flow)
     - -55
     - not measured
     - \-
     - 62,920 gcell edges
     - not run
     - 208,300 (L)
   * - top placement with scan, 24-source slice
     - egress_merger
     - 08c7a85
     - placed, four chains
     - +113.9
     - 0
     - -9.15
     - \-
     - not run
     - 189,000 (L, 416.88 x 604.26 less the notch)
   * - testbench, ten runs
     - both
     - b297f26
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9 of 10 runs pass; cycles_per_cell 2.027
   * - slice placement, three keys a source
     - link_slice
     - 7ef6f51
     - placed, four chains
     - +84.1
     - 0
     - not measured
     - \-
     - not run
     - 18,639 (203.04 x 91.80)
   * - top trial global route, return OR regrouped
     - egress_merger
     - 7ae27ab
     - global route (trial, outside the flow)
     - +78.5
     - 0
     - \-
     - 993 gcell edges
     - not run
     - L, 24-source slice views
   * - testbench, eleven runs, seeds 1 to 4
     - both
     - 14c88dd
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - all runs pass; cycles_per_cell 2.000, grant_to_offer 8, due_to_beat 9
   * - slice routed, whole sign-off (run B)
     - link_slice
     - bb9840a
     - GDS, signoff run whole: SIGNOFF FAIL on gatesim and record only
     - +36.5 (sign-off +42.9)
     - 0
     - +9.0 at FF (sign-off +8.6)
     - 0
     - 0
     - 18,639 (203.04 x 91.80)
   * - slice gate-level runs after the assertion fix
     - link_slice
     - fef4c53
     - signoff --only gatesim on the routed slice
     - \-
     - \-
     - \-
     - \-
     - \-
     - gatesim 22 of 22 items pass
   * - scan shift and four-state reset simulations
     - both
     - fef4c53
     - placed netlists and RTL in the simulator
     - \-
     - \-
     - \-
     - \-
     - \-
     - 36 of 36 chains shift; no control output unknown in three reset orders
   * - mutants of both levels with the sharpened bench
     - both
     - e95d4aa
     - signoff --only mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - pass at both levels (slice 439 s, top 1,143 s)

   * - slice with link hold margin, whole sign-off recorded (run C)
     - link_slice
     - 0be89f0
     - GDS, views, signoff --record
     - +42.7 (sign-off)
     - 0
     - +8.9 at FF (sign-off)
     - 0
     - 0
     - SIGNOFF PASS; 18,639
   * - top placed netlist equivalence
     - egress_merger
     - 428ab39
     - make equiv-top
     - \-
     - \-
     - \-
     - \-
     - \-
     - proved in 19 s; AND2 in the OR chain caught

   * - top routed, edge strap in the grid script (run 4)
     - egress_merger
     - 861e556
     - detailed route
     - +6 (global route)
     - 0
     - \-
     - 0
     - 37 router markers
     - extraction refused the shorts
   * - top, strap taken out of the grid script (run 5)
     - egress_merger
     - working tree of 866c806
     - detailed route, stopped
     - -156 (global route)
     - -1,030
     - \-
     - 510 edges in the last pass
     - 10,380 in the third pass
     - placement moved every cell
   * - top, strap removed after placement (run 6)
     - egress_merger
     - 8c0f842 without the ECO
     - GDS, whole sign-off
     - +35.8 (flat, extracted)
     - 0
     - +9.2 at FF (flat)
     - 0
     - 0
     - SIGNOFF FAIL; hold buffers 10.42%
   * - top, input buffers at placement and at the tree (runs 7, 8)
     - egress_merger
     - working tree of 4ebee95
     - global route, stopped
     - -106, -119 (global route)
     - \-
     - \-
     - \-
     - \-
     - clock skew moved with the placement
   * - top ECO on run 6
     - egress_merger
     - d7b6579 and later
     - ECO, final, GDS
     - +41.8 (ECO's extraction)
     - 0
     - +8.2 in shift at FF (ECO's extraction)
     - \-
     - 0
     - see the record

   * - slice sign-off run D
     - link_slice
     - 0be89f0 flow, 13ca6bf RTL
     - whole sign-off with --record
     - +42.7 (sign-off)
     - 0
     - +8.9 at FF (sign-off)
     - \-
     - pass
     - SIGNOFF PASS
   * - top run 9, ECO a
     - egress_merger
     - a80c8ee
     - tree, route, ECO, final, GDS
     - +16.5 (flat, extracted)
     - 0
     - -3.1 in shift at FF (sign-off)
     - \-
     - 0
     - hold buffers 6.37%
   * - top run 9, ECO b
     - egress_merger
     - working tree of a80c8ee
     - ECO, final
     - as ECO a
     - 0
     - as ECO a (flow)
     - \-
     - 0
     - via resistance in extraction, no change, not kept
   * - top run 9, ECO c
     - egress_merger
     - working tree of a80c8ee
     - ECO, final, GDS
     - +12.6 (flat, extracted)
     - 0
     - -2.9 in shift at FF (sign-off)
     - \-
     - 0
     - see the record
   * - top run 9, ECO d
     - egress_merger
     - af1a93e
     - ECO, final, GDS
     - +12.8 (flat, extracted)
     - 0
     - +8.9 in shift at FF (flat); sign-off slack passes
     - \-
     - 0
     - hold buffers 7.22%
   * - top whole sign-off on run 9
     - egress_merger
     - 40fb969 (layout of af1a93e)
     - whole sign-off with --record
     - +9.9 (sign-off)
     - \-
     - +5.6 in shift at FF (sign-off)
     - \-
     - pass
     - SIGNOFF FAIL on gatesim; two tool rows open
   * - top run 10, third tree
     - egress_merger
     - b916bf3
     - detailed routing, stopped
     - +10.1 (global route, repaired)
     - 0
     - +10.3 at FF
     - none reported
     - 24 router faults
     - 269,812 (bounding box)
   * - top run 11
     - egress_merger
     - be016de
     - tree
     - -175.2 (after tree)
     - -4,546.6
     - +9.4 at FF
     - 493 edges at placement
     - \-
     - 269,812 (bounding box)
   * - top run 12
     - egress_merger
     - bfe5202
     - detailed routing, stopped
     - +24.6 (global route, repaired)
     - 0
     - +10.2 at FF
     - none reported
     - 19 to 31 router faults
     - 269,812 (bounding box)
   * - top run 13
     - egress_merger
     - 308dea9
     - detailed routing, stopped
     - -0.6 (global route, repaired)
     - -0.8
     - +10.1 at FF
     - none reported
     - 28 router faults
     - 269,812 (bounding box)
   * - top run 14
     - egress_merger
     - ad2466e (hold part)
     - detailed routing, stopped
     - +17.3 (global route, repaired)
     - 0
     - +10.2 at FF
     - none reported
     - 48 router faults
     - 269,812 (bounding box)
   * - top run 15
     - egress_merger
     - ad2466e
     - ECO, stopped
     - +9.3 (global route, repaired); -24.8 extracted
     - \-
     - +10.1 at FF
     - none reported
     - 0 after routing, 1,452 after the ECO
     - 269,812 (bounding box)
   * - top run 16
     - egress_merger
     - 24bea2a
     - ECO
     - -41.3 (global route, repaired); -23.1 extracted
     - -102.6 extracted
     - +10.1 at FF
     - none reported
     - 0 after routing, 996 after the ECO's patch
     - 269,812 (bounding box)
   * - top run 17 (trial, script not committed)
     - egress_merger
     - 3c3f6e2 and input port buffers before global route
     - detailed routing, stopped
     - -113.9 (global route, repaired)
     - -523.9
     - +27.4 at SS
     - forecast: unlikely to route
     - \-
     - 269,812 (bounding box)

   * - top run 18 (trial)
     - egress_merger
     - 0c0418c, ECO with the crossings kept free of new cells
     - ECO global route, stopped
     - \-
     - \-
     - \-
     - 418 at first, up to 146% near (204.1, 91.2) um
     - \-
     - 269,812 (bounding box)
   * - top run 19
     - egress_merger
     - 2b6407d, e42e2ee and 8617eca
     - final, GDS
     - +12.6 (global route, repaired); -41.4 extracted after the first ECO round, -21.9 after the second; sign-off -42.0 and -23.4 (9 ends)
     - -240.1 and -71.5 extracted
     - every hold item met in sign-off (+1.6 at worst)
     - none reported
     - 0 after routing, 0 after the ECO
     - 269,812 (bounding box)
   * - top run 20 (trial)
     - egress_merger
     - 2b6407d with limit repair on global routes
     - ECO, stopped
     - -123.2 (global route, repaired)
     - -123.2
     - +10.1 at FF
     - \-
     - 0 after routing, 22 after the ECO
     - 269,812 (bounding box)
   * - top run 21
     - egress_merger
     - 532502f (committed flow, rebuilt from synthesis)
     - final, GDS; whole sign-off
     - +12.6 (global route, repaired); -62.0 extracted after the first ECO round, +10.7 after the second; sign-off -16.7 (2 ends)
     - -24.3 in sign-off
     - +4.8 in sign-off (worst item)
     - none reported
     - 20 after routing, 0 after the ECO
     - 269,812 (bounding box)
   * - top run 21, ECO trials
     - egress_merger
     - 532502f with a 256 ps slew limit and 40 ps setup margin in the first round; with a third round of limit repair alone, patched
     - ECO, stopped
     - -271.7 and +11.4 extracted
     - -4,080.3 and 0
     - +2.7 and -1.0 at FF
     - \-
     - 12 and 6 after the ECO
     - 269,812 (bounding box)
   * - slice sign-off run F
     - link_slice
     - c6efb4c (the flow rebuilt from synthesis, layout of runs D and E)
     - whole sign-off, recorded
     - +42.7 (sign-off)
     - 0
     - +8.9 at FF
     - \-
     - pass
     - 18,639
   * - top run 22 (trial)
     - egress_merger
     - 532502f with nets of 120 um or more kept to M4 to M7
     - ECO, stopped
     - +25.8 (global route, repaired); +10.0 extracted before the ECO; -324.3 after it
     - -5,688.4 after the ECO
     - +7.5 at FF after the ECO
     - none reported
     - 42 after routing, 41 after the ECO
     - 269,812 (bounding box)
   * - top run 23
     - egress_merger
     - 85e9e7a, first closing round on top run 21's ECO (eco3)
     - final, GDS; sign-off slack and electrical
     - -2.2 extracted with the constraints read again, +15.7 after 31 swaps; sign-off -5.5 (1 end)
     - -5.5 in sign-off
     - +4.8 in sign-off
     - none reported
     - 2, 5, then 0 over three passes
     - 269,812 (bounding box)
   * - top run 24
     - egress_merger
     - 85e9e7a, second closing round (eco4)
     - final, GDS; sign-off slack and electrical
     - +30.7 extracted; sign-off +25.4
     - 0
     - +4.6 in sign-off; -2.0 at SS in the flow's extraction
     - none reported
     - 0
     - 269,812 (bounding box)
   * - top run 25
     - egress_merger
     - 85e9e7a, third closing round (eco5)
     - final, GDS; sign-off slack and electrical pass; whole sign-off stopped after 69 min with 26 groups passed and none failed; flat on sign-off's SPEF: insertion 601.0 ps, hold -6.7 and -16.5 ps at FF
     - +30.7 extracted; sign-off +25.0
     - 0
     - +4.3 in sign-off; -2.4 at SS in the flow's extraction
     - none reported
     - 0
     - 269,812 (bounding box)
   * - top run 26
     - egress_merger
     - 1d5eaaa and 1b61af5, flat-budget round (eco6), the committed flow's result
     - final, GDS; flat on sign-off's SPEF: insertion 591.9 ps, setup +18.6 ps, hold +3.6 ps at FF
     - +31.8 extracted; sign-off +29.2
     - 0
     - +4.4 in sign-off; -2.3 at SS in the flow's extraction
     - none reported
     - 0
     - 269,812 (bounding box)
   * - slice sign-off run G
     - link_slice
     - cd5ae01, clean clone, make signoff with --release
     - whole sign-off with the release bars; views equal the committed ones
     - +42.7 (sign-off)
     - 0
     - +8.9 at FF
     - \-
     - pass
     - 18,639
   * - top run 27
     - egress_merger
     - cd5ae01, clean clone, make signoff with --release (the flow of run 26)
     - whole sign-off with the release bars, 30 groups passed, record 21 of 21; flat on sign-off's SPEF: as run 26, both clocks' window 125.0 ps (over)
     - +31.8 extracted; sign-off +29.2
     - 0
     - +4.4 in sign-off; -2.3 at SS in the flow's extraction
     - none reported
     - 0
     - 269,812 (bounding box)
   * - top trial A
     - egress_merger
     - first version of the register clock's round on run 27's eco6, four threads, outside the flow
     - final; sign-off slack and electrical pass; flat on sign-off's SPEF: both clocks 73.4 and 97.3 ps
     - +3.8 extracted; sign-off +26.2
     - 0
     - +4.4 in sign-off; -2.3 at SS in the flow's extraction
     - none reported
     - 0
     - 269,812 (bounding box)
   * - top run 28
     - egress_merger
     - 131dcbf and 0371d85, register clock's round (eco7), the committed flow's result
     - whole sign-off, recorded, 30 groups passed; flat on sign-off's SPEF: every figure passes, both clocks 73.4 ps SS and 97.3 ps FF
     - +3.8 extracted; sign-off +29.2
     - 0
     - +4.8 in sign-off; +10.3 at SS in the flow's extraction
     - none reported
     - 0
     - 269,812 (bounding box)
   * - top trial B
     - egress_merger
     - register clock's delay cells inside the ECO, from run 27's routed database, four threads, outside the flow
     - second closing round, stopped with 6 routing violations
     - -23.4 extracted after the first closing round
     - -50.4
     - +8.4 at SS in the flow's extraction
     - \-
     - 6
     - 269,812 (bounding box)
   * - slice fourth-key trial
     - link_slice
     - f7bd3f3 with runs/patches/next_key_trial.patch, own build folder
     - final; synthesis 46,211 cells, 10,153 um2 (39,140 and 9,265 committed); outline 20,372 um2 at 54%, over the 18,800 ceiling
     - +9.0 final
     - \-
     - \-
     - \-
     - \-
     - 20,372
   * - slice run H
     - link_slice
     - a3bcfd8 (slice RTL and flow of run G)
     - whole sign-off: SIGNOFF OPEN, 26 groups passed, bench, coverage, mutants and gatesim open on the order run; record 19 of 19; views equal the committed ones
     - sign-off +42.7
     - 0
     - +8.9 in sign-off
     - none reported
     - 0
     - 18,639
   * - top run 29
     - egress_merger
     - f7bd3f3 RTL, flows up to 7b1fad9 and ac3a02c
     - routing stage clean; the ECO's whole route stopped with 35 violations (one call), closed in five calls and then stopped the closing round with 15 open limit nets, and with its cells kept out of the crossings stopped with 6
     - +2.2, -44.8 and -87.0 extracted after the ECO
     - -287.1 and -661.9
     - +13.5 at SS in the flow's extraction
     - 0 after the routing stage
     - 35, 0 and 6 after the ECO
     - 269,812 (bounding box)
   * - slice run I
     - link_slice
     - 9aa27a0 (slice RTL and flow of run H)
     - whole sign-off: SIGNOFF OPEN, 26 groups passed, bench, coverage, mutants and gatesim open on the order run; views equal the committed ones
     - sign-off +42.7
     - 0
     - +8.9 in sign-off
     - none reported
     - 0
     - 18,639
   * - top run 30
     - egress_merger
     - 9aa27a0 with runs/patches/crossing_rows_trial.patch
     - routing stage's global route stopped with congestion (11,636 tracks short); clock spread 173.6 ps at SS
     - 0.00 placed
     - 0.00 placed
     - +27.1 at SS after the tree
     - 11,636 tracks short
     - \-
     - 269,812 (bounding box)
   * - top run 31
     - egress_merger
     - 7cc4b85 (run 29's routing stage)
     - ECO 35, 12, 8, 1, 0; closing round 15, 15, 7, 7, 0; buffer round and every trial in its place stopped with violations; flat-budget probe in sign-off: setup -52.8 ps, 13 pins over slew
     - -44.8 after the ECO, +10.6 after the swaps, -14.3 after the closing round (extracted)
     - -287.1, 0.0, -35.8
     - +10.5 at FF in the flow's extraction
     - 1 track short after the ECO's global route
     - 0 after the closing round
     - 269,812 (bounding box)
   * - top quadrant link trial
     - egress_merger
     - a00226d with runs/patches/quadrant_links_trial.patch
     - routing stage's global route stopped with 92 edges short at the crossing above u_slice5; clock spread 68.6 ps at SS
     - 0.00 placed
     - 0.00 placed
     - +10.3 at FF after the tree
     - 92 tracks short
     - \-
     - 269,812 (bounding box)
   * - slice run J
     - link_slice
     - 9ef0e9c (slice RTL and flow of run H; bench through the patched top RTL)
     - whole sign-off: SIGNOFF OPEN, 26 groups passed, bench, coverage, mutants and gatesim open on the order run; views equal the committed ones
     - sign-off +42.7
     - 0
     - +8.9 in sign-off
     - none reported
     - 0
     - 18,639
   * - top run 32, frozen top
     - egress_merger
     - 128e16f (RTL and flow of run 28), eight threads
     - final; every round's figures those of run 28; routing stage left 20 violations, which the ECO's whole route clears
     - +3.8 extracted
     - 0
     - +10.3 at SS in the flow's extraction
     - none reported
     - 0 after every round from the ECO on
     - 269,812 (bounding box)
   * - top run 32, ECO
     - egress_merger
     - 128e16f, eco/write_response.patch and flow/top/eco_function.tcl on the frozen final database
     - whole sign-off from a clean clone (make signoff): SIGNOFF OPEN, 26 groups passed, bench, coverage, mutants, gatesim and levels open on the order run; 7 cells added, none moved; views equal the committed ones
     - +4.0 extracted; sign-off +29.2
     - 0
     - +10.3 in the flow's extraction; +4.8 in sign-off
     - none reported
     - 0
     - 269,812 (bounding box)

Records
-------

- *Slice size and SOURCES* (the first synthesis)
- *Top placement timing* (the first top placement)
- *Top trial global route* (congestion in the vertical channel)
- *Workload throughput* (the testbench's cycles per cell)
- *Top global route congestion* (the return OR's junctions and the vertical channel)
- *Slice clock tree, routing and first whole sign-off*
- *Top clock tree, routing, ECO and first whole sign-off*
- *Top hold and clock closing, and the whole sign-off of both levels*
- *Size by unit*
- *Extraction correlation between the flow and sign-off on the final layouts* (top run 9)
- *Top port strip, slice clock stubs and the reset gate* (runs 10 to 13)
- *Top routing closure at the channel mouths* (runs 14 to 16)
- *Top ECO rounds on the routed layout* (runs 18 to 20)
- *Top rebuilt from synthesis, and long nets on the upper layers* (runs 21 and 22)
- *Top closing rounds after the ECO* (runs 23 to 25)
- *Top flat budgets and the whole sign-off* (runs 25 and 26)
- *Clean-clone rebuild and sign-off with the release bars* (top run 27, slice run G)
- *Register clock window* (top run 28, trials A and B)
- *Output rate over a backlog: a fourth key from each slice (trial)*
- *Top run 29: the later write response, and the ECO's route at a channel crossing*
- *Top runs 30 and 31: the channel crossings*
- *Top run 32: run 28 rebuilt, and the write response as an ECO*

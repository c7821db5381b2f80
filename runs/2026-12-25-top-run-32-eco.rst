Top run 32: run 28 rebuilt, and the write response as an ECO
=============================================================

Runs: ``make gds-top`` with rtl/top and the top's ECO and closing-round scripts as they were for top
run 28 (commit 0371d85; the register clock round's later stop, which leaves its layout as it was, kept),
eight threads, in the main build folder; then ``make eco-function gds-eco equiv-eco`` and
``make eco-function-bad`` (commit 128e16f), the hand-off views from the ECO's layout, and a partial
sign-off of the ECO's configuration (signoff/egress_merger_eco.toml). Last, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_SLICE_JOBS=6 SIGNOFF_TOP_JOBS=8`` on a clean clone of commit 9ef0e9c.

Why an ECO
----------

The write response change (bvalid one register cycle after the write fires) changed the top's gates,
and every new placement of the changed netlist (top runs 29 to 31) stopped at the two crossings of the
vertical channel with the channels above u_slice4 and u_slice5, which the requirements' 12 um channels
and the outline's ceiling leave without room for later changes. Run 28's layout, on the RTL before the
change, routed and signed off. The change touches only the AXI4-Lite slave, whose cells lie in the
channel above u_slice7 at x = 280 to 307 um, y = 93 to 95 um, 60 um and more east of the crossing above
u_slice5 (x = 207 to 219 um). So the
top is run 28 rebuilt from its RTL and scripts, and the change is made on its final database.

The frozen top rebuilt
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - clock tree
     - insertion at SS 507.3 to 643.1 ps (spread 67.2), FF 302.4 to 427.1 ps, as runs 21 to 28
     - 109 s
   * - routing stage
     - detailed route stopped with 20 violations, where run 28's closed with none (the router did not
       repeat itself, as on run 21); the ECO routes every net again, so no later figure changed
     - 922 s
   * - ECO and threshold round
     - 313 cells added and 65 resized, no violations; setup -62.0 ps, then +10.7 ps at SS after 3 swaps;
       hold +0.3 ps at FF; 14 pins over a limit
     - 481 and 8 s
   * - closing rounds
     - eco3: 9 limit nets routed again (2, 5, 0 violations), 31 swaps, setup +15.7 ps, 6 pins; eco4: 25
       cells added, setup +30.7 ps, 1 pin; eco5: 6 cells, no pin
     - 743, 348 and 49 s
   * - flat-budget and register clock rounds
     - eco6: 587 delay cells on the output port nets, setup +31.8 ps; eco7: 2 delay cells ahead of the
       divider and 6 ahead of the mux's shift input, window 85.4 ps, setup +3.8 ps and hold +10.3 ps at
       SS in the flow's extraction
     - 22 and 29 s
   * - final stage and GDS
     - fill, netlist, parasitics and the merged GDS
     - 3 and 13 s

Every figure of every round equals run 28's as its records give them (records *Top rebuilt from
synthesis, and long nets on the upper layers*, *Top closing rounds after the ECO*, *Register clock
window*). The DEF of run 28 was not kept, so the layouts were not compared line by line. The machine
was faster than on run 27 (ECO 481 s against 1,152 s).

The slice, rebuilt in the same build folder from synthesis, gave func Liberty, LEF and clock latency
model equal byte for byte to those the frozen top was built with, and hand-off views equal to the
committed ones.

The ECO
-------

``flow/top/eco_function.tcl`` reads the frozen final database and finds the logic that the change
rewires by its function, through buffers and inverters from the flops' QN pins and the ports: bvalid_q's
next state (an AO32 of rst, ah and dh on its A pins, !bready and bq & rst on its B pins) and the AND4s of
awready and wready behind the reset gates. It adds the scanned flop response_due on bvalid_q's clock
leaf and scan enable, ahead of bvalid_q on its chain, and six gates: AND3 (rst & ah & dh, the flop's
next state), INV (rd), OA21 (G = rst & !(ah & dh)), AO21 (H = ah & dh | !br), and an AND2 of each
ready with !rd. The AO32's A pins take G, rd and !bq, and its B pin on !br takes H, which gives the
patched RTL's next state of bvalid_q. 36 fillers within 2 um of bvalid_q made room; only the new cells
were legalized.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - cells
     - 7 added, none moved, resized or removed (sign-off's frozen figures); 34 fillers put back
   * - routing
     - 18 nets routed again, the clock leaf clknet_leaf_2_axil_clk_out among them; the first detailed
       route left no violation
   * - timing, flow's extraction
     - setup +4.0 ps, hold +10.3 ps at SS and +10.4 ps at FF, both modes; no pin over a limit. New
       paths: address_held to response_due +43.6 ps hold, response_due to bvalid_q +46.7 ps hold,
       response_due to the axil_awready port +232.6 ps setup
   * - equivalence (``make equiv-eco``)
     - EQUIVALENT in both proofs: the patched RTL against its synthesized netlist, and that netlist
       against the ECO's final one, register by register with scan_en at 0
   * - failing case (``make eco-function-bad``)
     - with awready's reset gate on address_held's QN, the ECO stops on "does not come from an AND4"
       and writes no database
   * - time
     - 21 s for the ECO, 15 s for the GDS

Sign-off of the ECO with ``--only frozen,equiv,structure,crossings,slack,electrical,clocks,sdc,
constrained,exceptions,parasitics,corners,placement``: 13 of 13 pass. Setup +29.2 ps and hold +4.8 ps
(those of run 28), frozen 7 of 7 with the new flop allowed on the clock tree, cells added 7, nets
rerouted 58.

The testbench
-------------

The registers run sweeps the case of the requirements: PLAYOUT_DELAY 0 raised to 1000 while a cell 100
ticks old arrives, the write offered 0 to 23 core cycles after the cell starts, twice at each offset.
On the frozen RTL (signoff/egress_merger.toml, ``--only bench``) it fails at offset 14: "cell (ts
2f35ba, src 9) played with its first beat 7 cycles after the master saw bvalid for PLAYOUT_DELAY 1000";
the full_hold run fails there on the offer table's old order assertion. On the patched RTL every run
passes but the order run, the listed miss of the output rate.

Whole sign-off from a clean clone
---------------------------------

``make signoff`` on a clean clone of commit 9ef0e9c took 5,806 s: both levels to GDS (the top's layout
2,823 s, the ECO 31 s), the hand-off views, the slice's sign-off beside the top's layout (1,860 s), the
top's, then the four report steps. The clone's frozen and ECO final DEFs equal this build's but for the
writer's comment lines, and its views equal the committed ones.

- Slice: SIGNOFF OPEN, 25 groups pass; bench, coverage, mutants and gatesim open on the order run; the
  record check wrote its figures (``--record``). The same slice's sign-off in the main build without
  ``--record`` passed 26 with the record 19 of 19 (runs/reports/slice_run_j_signoff.txt).
- Top (the ECO's configuration): SIGNOFF OPEN, 26 groups pass (runs/reports/top_run32_signoff.txt):
  equivalence with the patched RTL's netlist and rtl with the patched RTL, frozen 7 of 7, slack 36 of 36
  (setup +29.2 ps, hold +4.8 ps), electrical 13 of 13, DRC (0 on 555 windows), LVS, grid, IR drop 1.84%,
  power 300.2 mW, rebuilt 7 of 7 with the shift views, and the goals 9 of 9 (the ECO's five among them:
  7 cells added, none moved, resized or removed, 58 nets routed again). Bench, coverage, mutants and
  gatesim are open on the order run only; gatesim's registers run passes on the ECO's netlist from all
  four start states. levels is open because the slice's own run is OPEN on the same rows. The record
  check wrote 19 figures; against run 28's they differ in cell area (6,599.97 against 6,599.11 um2),
  endpoints and wire length (899,621 against 899,544 um) only.
- Reports: reports-routed and reports-signoff pass (insertion 591.9 ps at SS on sign-off's SPEF, both
  clocks' window 73.4 ps at SS and 97.3 ps at FF in func, flat setup +16.0 ps and hold +3.6 ps at FF),
  scan-shift-routed (36 chains) and reset-x-routed pass.

Open
----

- The output rate over a backlog stays the one open item of both levels (signoff/pending).
- The routing stage does not repeat run 28's detailed route (20 violations left); the figures from the
  ECO round on do, since that round routes every net again.
- The frozen top's own configuration (signoff/egress_merger.toml) was not run whole; its bench fails the
  registers run, as above.

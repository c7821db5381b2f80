Top rebuilt from synthesis, and long nets on the upper layers (runs 21 and 22)
==============================================================================

Runs: both levels built again from synthesis with the committed flow in an
empty build folder (``make views-slice gds-slice``, then ``make route-top``,
``make eco-top`` and ``make gds-top``), eight threads for the top's stages and
four for the slice's. Run 21 is that build; run 22 changes the routing stage
and the ECO of run 21 from the same tree (build/top22). Trials of the ECO ran
on run 21's routed database in build/topB and on its ECO in build/top.

The slice
---------

The slice took about four minutes from synthesis to GDS and its views (times
in build/slice/runtime.txt: 47 s for routing). Its LEF, Liberty and clock
latency model came out the same, byte for byte, as the committed ones, so its
layout is that of sign-off runs D and E.

Run 21: the committed flow
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - clock tree
     - insertion at SS 507.3 to 643.1 ps (spread 67.2), FF 302.4 to 427.1 ps
     - 256 s
   * - routing stage
     - global route repaired: setup +12.6 ps at SS, hold +10.1 ps at FF, the
       same figures as run 19 from the same tree; detailed route stopped at
       its last pass with 20 violations at the vertical channel's ends
       (x = 203 to 207 um, y = 196 to 206 um, and one at 220, 92 um), where run
       19 had closed with none
     - 2,326 s
   * - ECO, first round
     - 14 port buffers, 18 nets over a limit, 313 cells added and 65 resized,
       every net routed again: no violations; extracted setup -62.0 ps at SS
       at one end, hold +0.3 ps at FF, 14 pins over the slew limit
     - 1,337 s
   * - ECO, second round (threshold swaps)
     - 3 cells swapped: setup +10.7 ps at SS on the flow's extraction, the
       same 14 pins
     - 23 s

The router did not repeat run 19 on the same inputs and thread count: the
global routes and repairs matched to the tenth of a picosecond, the detailed
route did not.

Sign-off on run 21 with ``--only slack,electrical`` (build/signoff/s11a):

- setup at SS in func: -16.7 ps at 2 ends, link_data[449] to
  u_slice7/link_data[1]. The link inputs of u_slice6 and u_slice7 enter at
  the left edge and cross about 300 um to their slice, through seven
  buffers (365 ps). Against the flow's extraction (+16.4 ps on the same
  path), sign-off put the core registers' mean arrival, from which the input
  delay counts, 41.1 ps later (611.6 against 570.5 ps) and u_slice7's clk
  pin 29.1 ps later (378.2 against 349.1 ps), and the path 14.6 ps slower.
- slew: 11 pins over at SS, worst 0.42 ns against 0.32 ns, at OR5 inputs of
  the return tree (remap15968/E, remap15745/D). The nets are 150 to 240 um
  long from buffers in the channel at y = 100 um to the return tree above
  u_slice6, with up to 160 um of each on M2 and M3, and one, the QN net of
  u_arbiter.last_time_q[5], took a 191 um detour for loads 25 um away.
- every hold item passed (+4.8 ps at worst).

ECO trials on run 21
--------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - V1 (build/topB)
     - first round with the slew limit at 256 ps during the repairs and a
       setup margin of 40 ps
     - 69 nets over the tighter limit, 458 cells added; setup -271.7 ps at
       SS after the whole route, 12 router violations left; rejected
   * - limits only, patched (build/top, eco3)
     - a third round mending the nets over a limit alone, to 80% of each
       limit, routing only the touched nets
     - 28 buffers on 13 nets; 6 router violations left at the vertical
       channel's ends (x = 203 to 207 um), 6 pins still over, hold -1.0 ps at
       FF; rejected

Neither is in the flow.

Whole sign-off of run 21
------------------------

The whole sign-off ran with ``--record`` on run 21 (-j 6, 8,898 s,
build/signoff/egress_merger; excerpt in runs/reports): SIGNOFF FAIL, 26
groups passed, and slack, electrical, lvs and levels failed. Slack and
electrical failed as in the ``--only`` run above. Passed: lock, rebuilt (the
views of run 21), size, placement, structure, design, grid, crossings,
equiv, parasitics, corners, macros, coverage, exceptions, clocks,
constrained, rtl, sdc, power, bench, routing, ir (0.75% on VDD and 0.86% on
VSS), gatesim (24 of 24), mutants, drc and goals. Levels failed because no
run of the slice's own was under build/signoff: the build folder had been
emptied, and the slice's run E, which judged the same GDS, was gone with it.
For the same reason the power figure it wrote (17.75 mW) counts the top's
own cells only, against 299.3 mW with the slices' runs on run 9. LVS
failed its wells item: three n-wells with no tap, at x = 212.9 um and y =
92.1, 103.4 and 195.8 um. The routing stage keeps a 3 um square at each
slice corner that faces the vertical channel free of cells (placement
blockages), and the fill left the squares empty too, so the rows of the
channel between two squares lost their well contact. The final stage now
removes the blockages and fills the squares (commit a783d80). On run 21's
second ECO round so filled (build/top21f), sign-off's lvs passed 7 of 7
items (``--only lvs``).

The slice's whole sign-off ran again afterwards as run F (``--record``,
-j 12, 3,094 s): SIGNOFF PASS, 29 groups, with figures equal to runs D and E.
With it under build/signoff, the top's levels group passed alone
(``--only levels``) on run 21 with the corner fill. No whole top sign-off has
run with both the fill and the slice's run in place.

Reports on run 21
-----------------

``make scan-shift-routed`` (36 of 36 chains shift) and ``make
reset-x-routed`` (12 control outputs known in all three reset orders, RTL and
routed netlist) passed on run 21.

``make reports-routed`` (the flow's SPEF): the slice latency model holds in
all eight placements at SS and FF; core_clk insertion 136.3 to 574.2 ps at
SS, skew 68.8 ps at SS and 51.1 ps at FF; axil_clk skew 63.5 and 36.7 ps;
both clocks together 114.1 and 101.4 ps (the report's own item, over 100);
flat setup -6.7 ps at SS (4 fabric_time ends) and -2.1 ps across u_slice7;
hold +1.4 ps at SS and +0.3 ps at FF, both modes; hold buffers 7.49% of the
top's cell area; SLVT 6.8% of cells; every channel 11.88 um.

``make reports-signoff`` (sign-off's SPEF of both levels; the slice's from a
run with ``--only parasitics`` on the same slice layout, since the build
folder had none): the latency model, rebuilt on that SPEF, holds in all eight
placements at SS and FF. Against the flow's SPEF, the clock arrives later:
core_clk insertion 141.9 to 600.3 ps at SS, 5.3 ps over the 595 ps limit at
u_slice1's latest register, skew 73.4 ps at SS and 67.8 ps at FF, both clocks
together 123.8 and 129.2 ps. Flat setup at SS -23.4 ps across u_slice7 and
-12.9 ps across u_slice6 (link inputs of the right-hand slices); flat hold at
FF -5.0 ps at mapper_header[10] (func) and -18.0 ps at scan_out[34] (shift),
where sign-off's own hold items, which time the slices by their Liberty
views, passed. Exit criteria 1 and 2 are not met on run 21.

``make reports-correlation`` on run 21 compared the two extractions end by
end. The table below is copied from its output (build/corr, written by
scripts/reports/correlation_table.tcl; sign-off's reading less the flow's).
At the port ends that fail at FF, sign-off's extraction moves the launch
clock 20 to 21 ps later but the core registers' mean arrival, from which the
ports' delays count, about 33 ps later, so output hold loses 12 to 13 ps that
the flow's extraction does not see; the ECO times on the flow's extraction.

.. list-table:: Worst slack, flat, on each extraction
   :header-rows: 1

   * - Check
     - Flow's extraction
     - Sign-off's extraction
     - Difference
     - Worst end on sign-off's
   * - setup, func, SS
     - -6.7
     - -23.4
     - -16.6
     - ``u_slice7/beat_data[1]$_DFF_P_/D``
   * - setup, func, FF
     - 203.1
     - 202.8
     - -0.3
     - ``fabric_time_q[5]$_DFF_P_/D``
   * - setup, shift, SS
     - 4527.2
     - 4547.6
     - +20.4
     - ``u_slice0/g_payload[2].u_payload.u_memory/ce_in``
   * - setup, shift, FF
     - 5020.1
     - 5031.3
     - +11.2
     - ``u_slice0/clockgate$_958/SE``
   * - hold, func, SS
     - 1.4
     - 8.7
     - +7.3
     - ``u_offer_table.recent_slot_q[30]$_DFFE_PP_/D``
   * - hold, func, FF
     - 0.3
     - -5.0
     - -5.3
     - ``mapper_header[10]``
   * - hold, shift, SS
     - 1.4
     - 8.7
     - +7.3
     - ``u_offer_table.recent_slot_q[30]$_DFFE_PP_/D``
   * - hold, shift, FF
     - 0.3
     - -18.0
     - -18.3
     - ``scan_out[34]``

Run 22: long nets on M4 to M7
-----------------------------

The routing stage keeps every signal net whose pins span 120 um or more to
M4 to M7 (353 nets), and the ECO keeps the same set on the routed database.
The buffers that repair puts on those nets take over the range.

- Global route repaired: setup +25.8 ps at SS (run 21: +12.6 ps), hold
  +10.1 ps at FF.
- The router's forecast called the layout unlikely to route (12.9 violations
  a net where they lie, against 2.2 on run 21), with its tightest areas at
  the vertical channel's ends. A first start was stopped by hand after its
  second pass and started again; the second start repeated it to that point.
  The first pass began at 15,937 violations (run 21: 10,434), the second at
  5,997 (6,662), and the routing stage ended after 2,542 s of detailed
  routing with 42 violations (run 21: 20).
- Extracted before the ECO: setup +10.0 ps at SS (run 21: -27.7 ps), hold
  -0.6 ps at SS and +3.3 ps at FF, 132 pins over a limit (run 21: 149).
- The ECO (357 nets kept to M4 to M7, 315 cells added, 43 resized, every net
  routed again) swung between 26 and 498 violations for 13 passes and ended
  with 41; extracted setup -324.3 ps at SS (total -5,688 ps), 59 pins over a
  limit. It wrote no database.

The layer range helped the routing stage's timing but not the ECO's whole
route, which ended far worse on every count. Run 22's changes were taken
out of the routing stage and the ECO; the committed flow is that of run 21
with the final stage's fill.

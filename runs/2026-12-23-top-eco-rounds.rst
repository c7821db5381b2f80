Top ECO rounds on the routed layout (runs 18 to 20)
===================================================

Runs: the routing stage and the ECO of the top on the placement and tree of
run 12 (flow of bfe5202, RTL of f7ed74d), eight threads, in trial build
folders build/top16x and build/top18 to build/top20. Sign-off was run with
``--only slack,electrical`` where named; no whole sign-off was run on these
layouts.

What sign-off asks of the routing stage
---------------------------------------

The routed database of run 16 was written out by the final stage without an
ECO (build/top16x) and judged by sign-off (``--only slack,electrical``).
Apart from these items, every slack and electrical item passed:

- port_buffers: 14 ports meet logic with no buffer (the AXI4-Lite address,
  valid and ready inputs whose first cell is a gate). Sign-off counts the HB
  delay cells as buffers; the ECO had buffered 58 ports, all whose first cell
  was not a BUF.
- slew: 166 pins over, worst u_slice0/test_mode at 2.93 ns against 0.32 ns.
  test_mode reaches the eight slices and the clock mux with no buffer, since
  repair_design leaves the nets of ports under case analysis alone unless
  told (-case_ports). The rest are the scan enable's SE pins in the register
  file (90 pins, over their limit in shift) and a few return_header pins.
- setup at SS in func: -13.2 ps at fabric_time[9] (5 ends).
- hold at FF in shift: -25.1 ps from u_axil_slave.write_fire into the
  register file's counters (100 ends). The routing stage had mended the
  register domain to 45 ps only where an end missed, and these ends met
  hold on the global routes.

Why the ECO's routes did not close
----------------------------------

The routing stage adds a second M5 track pattern over the right-hand slices
after its global route, whose capacity it would otherwise double there. The
routed database keeps that pattern, so the ECO's global routes saw twice the
M5 capacity over u_slice6 and u_slice7 and sent wires through the west end
of the channel between them. The first pass of the ECO's detailed route on
run 19 found 29,865 violations, against 9,706 for the routing stage's route
of the same placement, and after five rounds 1,199 were left, at the same
place as runs 15 and 16. With the pattern set aside for the ECO's global
routing and put back before detailed routing, and a whole global route in
place of the incremental one, the same ECO began at 9,939 and closed.

Changes and runs
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 18
     - ECO of run 16 with its new cells kept out of the two crossroads of
       the vertical channel (placement blockages while they were legalized)
     - the cells moved to the crossroads' edges; global route overflowed
       (418 at first, up to 146% near (204.1, 91.2) um) and stopped
   * - 19
     - routing stage pads every end of the register domain under 45 ps, not
       only those that miss (1,022 buffers)
     - global route +12.6 ps setup at SS after repair; forecast 2.2
       violations a net; routed with no violations (21 minutes)
   * - 19, ECO
     - ECO buffers only ports whose first cell is neither a BUF nor an HB
       cell, mends limits held to the violating nets with ports under case
       analysis, sets the second M5 pattern aside and routes globally in
       whole
     - 363 cells added (14 port buffers, 22 nets over a limit); no
       violations; extracted setup -41.4 ps at SS. Sign-off
       (``--only slack,electrical``): setup -42.0 ps at SS from
       u_offer_table to u_arbiter.ahead_q (9 ends), slew 9 pins over (worst
       0.51 ns at a rebuffer input), every hold item met, port_buffers met
   * - 19, second round patched
     - the ECO again on the first round's layout, patching its 87 cells
       (27 limit buffers on 15 nets, 60 hold buffers, 14 cells resized for
       setup)
     - extracted setup +11.0 ps at SS, hold +10.1 ps at FF, no limit
       missed; the router swung between 12 and 365 violations from its third
       pass and was ended after 27 passes with 20 left, all within 4 um of
       (220, 97) um. Routing every net within 0.5 um of a marker again (406
       nets, a trial script not committed) swung between 3 and 260 for 38
       passes and was stopped.
   * - 19, second round whole
     - the same edits, every net routed again
     - no violations after 35 passes, but extracted setup -142.9 ps at SS
       (total -1,733 ps) and 10 pins over a limit
   * - 19, second round patched, crossing kept free
     - the same edits, with the new cells kept out of the crossing of the
       vertical channel and the first 14 um of the channel between u_slice6
       and u_slice7
     - extracted setup +10.8 ps; the router swung between 18 and 481 for 33
       passes, with its faults now spread from x = 206 to 222 um, and was
       ended
   * - 19, second round of threshold swaps
     - the ECO again on the first round's layout, swapping threshold
       flavours alone on failing setup paths (no wire changes)
     - 22 cells swapped; extracted setup -21.9 ps at SS, hold unchanged.
       Sign-off (``--only slack,electrical``): setup -23.4 ps at SS (9
       ends, u_offer_table to u_arbiter.aged_q), the same 9 slew pins,
       every hold item and port_buffers met
   * - 20
     - routing stage also mends limits held to the violating nets on its
       global routes (16 nets)
     - global route -123.2 ps setup at one end after repair; routed with no
       violations; its ECO (286 cells) stopped after 64 passes with 22
       violations

Run 19's routing stage also ran a limit repair on the placement's estimate
ahead of global routing. The estimate put test_mode at the slices at 16 ps
(1.8 ns on the global routes), so it found no net over a limit, resized and
added nothing and moved no cell; the committed routing stage leaves it out.

Where it stands
---------------

The committed flow is that of run 19: the routing stage of 2b6407d, the
ECO's first round of e42e2ee and its second round of threshold swaps
(8617eca). Its layout (the picture in the README, made from run 19's final
DEF after the first round; the swaps change no shape that it shows) routes
with no violations and meets every hold item, port_buffers and capacitance
in sign-off, but misses setup at SS by 23.4 ps at 9 ends and the slew limit
at 9 pins (runs/reports, excerpt of run 19). Sign-off's parasitics group
passed on the first round's layout (``--only``, which asked for the pending
row to go). Buffers that mend the slew and the rest of setup are known from
the second rounds above, but neither way of routing them has closed:
patched, the crossing at the vertical channel keeps 12 to 480 faults;
routed in whole, the wires move and setup falls to -142.9 ps.

What was not done
-----------------

No whole sign-off and no flat report on sign-off's extraction was run on
these layouts. The second round's patched routes and the routing of nets
near its markers were ended by hand (the router's stop file), not by the
router. Runs 18 and 20 and the second rounds that add cells are not in the
committed flow. ``make`` was not run end to end on the committed flow: the
layout of run 19 was made stage by stage with the scripts as committed, but
for a limit repair on the placement's estimate in its routing stage that
changed nothing (above).

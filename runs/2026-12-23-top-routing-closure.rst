Top routing closure at the channel mouths (runs 14 to 16)
========================================================

Runs: the routing stage and the ECO of the top on the placement and tree of
run 12 (flow of bfe5202, RTL of f7ed74d), eight threads, in trial build
folders build/top14 to build/top16. Each run changed only the routing stage or
the ECO. No whole sign-off was run on these layouts.

Cause
-----

Runs 10, 12 and 13 kept 19 to 31 router faults at the slice corners that face
the vertical channel and at the west end of the channel above u_slice7. The
router's own forecast of a placement (a routing of a copy without timing,
about 30 s after the routing stage's repairs, in tools/repair_hooks.tcl) told
the layouts apart:

.. list-table::
   :header-rows: 1

   * - Layout
     - Forecast
     - First-pass violations
     - Per net where they lie
   * - run 9's tree, run 14's routing stage
     - likely to route
     - 12,608
     - 1.6
   * - run 12
     - unlikely to route
     - 12,933
     - 3.1
   * - run 14
     - likely to route
     - 13,165
     - 2.7
   * - run 15
     - likely to route
     - 11,589
     - 2.7
   * - run 16
     - likely to route
     - 11,616
     - 2.3

On run 12, the west end of the channel above u_slice7 was packed solid (9 um2
of filler in 56 um2) with repeaters, 64 hold buffers, 43 balance pads of the
register file's clock gates and the fabric_time registers. The pad nets carried
the tree's double-spacing rule, which they inherit from the gate net they were
put on; 41 of them sat in that 5 by 12 um area. The traffic through the mouth
was no higher than on run 9 (424 nets cross x = 221 um in that channel,
against 521 at the same place on run 9), so the cells and their pins, not the
through-routes, filled it.

Most of the hold buffers there came from the tree stage. Its global routes
took the ch5 region's clock 43 ps late at FF (fabric_time_q[13] captured at
417.0 ps against 374 ps once routed), so the tree stage padded the
fabric_time inputs by about 90 ps, and the routed layout had 81 to 84 ps of
hold to spare there (run 12, extracted). On the routed run 12, FF hold on
global routes and on the flow's extraction agreed to within -2.2 and +1.6 ps
at 80% of 14,545 endpoints (1% below -13.7 ps).

Changes and runs
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 14
     - routing stage removes the tree stage's 5,470 hold buffers and repairs
       hold again on global routes
     - global route +17.3 ps setup at SS after repair; 48 faults after 23
       iterations, at the slice corners. A second routing call on its wires
       with higher effort left 12.
   * - 15
     - and the 1,115 pad nets on the default rule, and a 3 um square at each
       of the 14 slice corners on the vertical channel kept free of cells
     - global route +9.3 ps; routed with no violations (32 minutes). The
       ECO added 1,277 cells (997 shift hold buffers out of the register
       domain) and left 1,452 faults; extracted setup before it -24.8 ps.
   * - 16
     - and shift hold repaired on the global routes with the ECO's margins
       (45 ps out of the register domain, 25 ps from the scan enable), setup
       margin 30 ps
     - global route -41.3 ps at one endpoint after repair; routed with no
       violations (14 minutes). The ECO, patching in place, added 380 cells
       and left 996 faults in the same mouths; extracted setup before it
       -23.1 ps.

A trial run 17 (a copy of the routing stage, not committed) buffered the 54
inputs that the ECO buffers before global routing. It read -113.9 ps setup
at SS after repair and a forecast of 3.4 violations a net where they lie,
unlikely to route, so it was stopped in detailed routing.

The ECO now routes every signal net again with its cells in place, and mends
failing setup on the extracted layout before its hold repairs (commit of this
record). On run 16 that whole route fell from 29,333 to 661 violations in
eight rounds and stopped, far more slowly than the routing stage's route of
the same placement without the ECO's 380 cells. The faults lie in the same
mouths (x = 200 to 230 um, y = 90 to 110 um and 190 to 210 um), and func
setup read -48.5 ps at SS on that faulty route.

What was not done
-----------------

The faults of runs 12 and 14 were read by place and by net; the cause of run
9 routing clean with a similar placement was not isolated further. No whole
sign-off, flat report on sign-off's extraction, picture or GDS check was run
on runs 14 to 16 in this record.

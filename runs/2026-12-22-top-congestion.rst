Top global route congestion
===========================

Run: ``make groute-top`` on the placed top (24-source slice views, the top
netlist synthesized from the working tree of commit 81b0665), SS corner, func
mode, ideal clocks, M2 to M7. Each global route took 10 to 20 s, a placement
35 to 45 s, on four threads.

Cause
-----

The first route left 70,296 tracks of overflow on 64,468 gcell edges, with
the worst gcell at 1359% at the notch corner (208.6, 302.1)::

  [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 1359% near (208.6, 302.1) um.
  Total         13293627       2142048           16.11%            35 / 28 / 70296

We drew the router's congestion report over the floorplan and traced the
nets in the worst gcells. Three things made it:

1. Synthesis flattens the chained return OR. Every one of the 322 bits
   became an OR4 of u_slice0, u_slice1, u_slice6 and u_slice7 feeding an OR5
   of the other four, so no junction sits in the channels of u_slice1 and
   u_slice2. All three upper return buses (966 wires) came down to gates
   placed in the vertical channel at the notch corner, where 1,344 nets
   crossed the line of the notch against about 740 vertical tracks.
2. Repair buffers on the long nets could only stand in rows, and beside the
   column the only rows on the way were the vertical channel's. It held 9,055
   buffers and 2,425 other cells, and each buffer pulled its net off M7 over
   the column into the channel. M7 was 9% used.
3. The bottom edge's ports stand under u_slice7, which sits on the die's
   edge. Their buffers were legalized to the foot of the vertical channel, and
   the wires to them ran sideways over the slice, where no horizontal layer
   is free.

The top's M7 straps over the slices were not the limit. They take about 12%
of M7 over a slice, and M7 never overflowed by more than 9 gcell edges once
the buses came down over the column.

Fix
---

In ``flow/top/floorplan.tcl``:

- The two gates of each return bit are regrouped so that the first one takes
  u_slice0 to u_slice3, which the OR allows. The first gates are held in the
  channel above u_slice3, under the slices' return pins, in eight strips so
  that timing cannot pull them all to the east end. The upper buses then come
  straight down over the column on M7, and only one bus leaves the column.
- The vertical channel keeps no rows beside u_slice0 to u_slice2, u_slice4
  and u_slice5, and the horizontal channels' rows above the notch end at the
  column. The rows beside u_slice3, which join the output stage, stay.

Flat synthesis of the RTL junctions is the real fault. The RTL should keep
each junction in a module of its own (one OR2 of u_slice0 and u_slice1 above
u_slice1, one OR2 of that and u_slice2 above u_slice2, one OR2 of u_slice6
and u_slice7 above u_slice6), kept by synthesis, so that the floorplan can
place them by name. The regrouping then has nothing to do.

Results
-------

=================================  ================  ================
                                   before            after
=================================  ================  ================
overflow (tracks / gcell edges)    70,296 / 64,468   1,136 / 1,034
final table total                  70,296            993
worst gcell                        1359%             258%
die above 100%                     6.6%              1.6%
WNS after global route (ps)        -151.7            +78.5
TNS after global route (ps)        -1,754            0
slew, cap, fanout violators        135               44
=================================  ================  ================

Two variants were routed and dropped. A first try kept the OR4s out of the
timing repairs, which left them driving 45 fF and gave a WNS of -246 ps.
Leaving the buses of u_slice1 and u_slice2 unbuffered brought the overflow to
393 edges, but the slices' return outputs then reached slews of 880 ps, with
1,166 slew violators.

What is left
------------

The route is not clean. The remaining overflow is horizontal, at the east
ends of the channels above u_slice2 and u_slice3 (M6 577, M4 230, M2 182),
and about 100 edges over u_slice7 near the bottom ports. Repair puts a pair
of buffers on each upper return wire in every channel it crosses, about
1,700 buffers in the channel above u_slice2. In every horizontal channel the
power vias from M5 to the M8 straps also close the M6 tracks under both
straps, about 50 of 185. Narrower M8 straps or fewer of those vias, and one
strong buffer a return wire at its own slice, are the next things to try.

Not checked: the clock tree, which now has no rows in the vertical channel
beside the upper column, detailed routing, IR drop, and the FF corner. The
netlist is the one synthesized before the slice gained its two new ports;
``make place-top`` stops in synthesis until the slice views are rebuilt with
them. ``make check-floorplan-top`` passed and ``make early-top`` ended
SIGNOFF PARTIAL on this placement.

Top clock tree, routing, ECO and first whole sign-off
=====================================================

Runs: ``make gds-top`` with the routed slice of commit 0be89f0 (views SS, TT
and FF, each from its own session), four threads, then the ECO stage and the
final stage, and sign-off on copies of the layouts. The top's scripts are
those of commits 861e556 to 5eae2e6.

Routing
-------

The first route of the session (run 4) left 37 router markers, all at the
links of u_slice6 and u_slice7 at the die's left edge: the top grid's first
M5 strap lay 0.2 um from the edge, and its M4 via pads touched the link pins
there. Moving the strap in the grid script (run 5) changed every cell's
place, and that placement routed far worse (10,380 markers in the third pass,
global route 156 ps short), so the run was stopped. The strap is now taken out
after placement, in the routing stage, and run 6 routed with no marker left.
Two later full runs that buffered the top's inputs at placement (run 7) or
at the start of the clock tree (run 8) came out 106 to 121 ps short on global
routes, on paths whose clock skew moved with the new placement, and were
stopped. The input buffers went into the ECO instead.

The mapper pins now stop 0.1 um short of the notch edge. Touching it, each was
a short and an end-of-line marker against the router's obstruction over the
notch (646 markers on the first route of the previous session).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route, setup WNS at SS
     - Router markers at the end
   * - 4
     - link hold margin in the slice, mapper pins set back
     - +6 ps
     - 37 (edge strap)
   * - 5
     - edge strap left out of the grid script
     - -156 ps
     - stopped at 10,380
   * - 6
     - edge strap removed after placement
     - +6.6 ps (+9.5 repaired)
     - 0
   * - 7, 8
     - input buffers at placement, at the tree
     - -106, -119 ps
     - stopped

ECO
---

``flow/top/eco.tcl`` runs on run 6's routed database. It times func and shift
side by side, buffers the 58 inputs that meet the top's own logic, gives the
forwarded clock's port a buffer of its own, repairs slew and capacitance on
the violating nets only, mends hold where it misses, mends the counters'
shift hold to a 25 ps margin, and reroutes the nets whose pins changed. It
added 376 cells, rerouted 612 nets and left no router marker, in about 7
minutes. A first version without the port clock buffer and the counter pass
added 99 cells.

======================================  ==================  ==================
Figure (the flow's extraction)          before the ECO      after the ECO
======================================  ==================  ==================
Setup WNS, func, SS                     +42.1 ps            +41.8 ps
Hold WNS, func, FF                      +10.6 ps            +10.6 ps
Hold WNS, shift, FF                     -19.0 ps            +8.2 ps
Pins over slew or capacitance           22                  0
======================================  ==================  ==================

Sign-off
--------

The whole sign-off ran on run 6 before the ECO (``-D top_build``, four
cores). Its failures and what became of them:

- parasitics: 1,040 nets without parasitics. 644 were the return junctions'
  nets, which shared their names with their gates; the final stage now
  renames them, and a later run found only the 402 column link nets, which
  have no wire because their ports lie on the slice pins (pending, tool).
- electrical: 16 slew pins and 460 ports without a buffer; after the ECO, the
  402 column link ports remain (pending, tool).
- slack: shift hold at FF, scan_en and the counters (see the ECO).
- gatesim: the gate-level top could not be read, because of the same name
  clash, and the slices' RTL checks fired before reset in random-start runs;
  commit 13ca6bf starts them after eight cycles of reset.

The clock tree stage reported 509.8 to 578.6 ps of insertion at SS across
both levels on global routes (midpoints of early and late), 68.7 ps apart.
The flat report on run 6's extracted layout (``make reports`` on copies of
the final files) gave the figures below.

=========================================  ======================================
Figure                                     Run 6, flat, extracted
=========================================  ======================================
Setup WNS, func, SS                        +35.8 ps
Hold WNS, func, FF                         +9.2 ps (inside the slices)
Hold WNS, shift, FF                        -19.7 ps at scan_out[34], 26 endpoints
Insertion, core_clk, SS                    up to 540.9 ps (limit 595)
Skew across both levels, SS / FF           56.9 / 68.2 ps
Skew of both clocks together, FF           96.5 ps (limit 100)
Hold buffers, top                          10.42% of cell area (limit under 10%)
SLVT share, top                            9.5%
Channels                                   11.880 um (44 rows)
=========================================  ======================================

Hold buffers miss their limit. A trial repair on the clock tree database
showed why: 2,272 endpoints missed hold before repair, most by 75 to 107 ps,
on paths from the register domain into the core domain at FF, where the
register clock's divider path runs 30 to 95 ps ahead of the core registers
(balanced at SS). The margin hardly matters (7,689 buffers at 10 ps, 7,934
at 3 ps). Freeing the HB delay cells, which the platform's dont-use list bars,
gave 5,210 cells of 386 um2 against 7,836 of 674 um2. That change has not
been run through a full layout.

Final layout
------------

The ECO was extended to mend every data and scan net that the register
domain's flops reach, again to a 25 ps margin, after sign-off found two scan
hops out of that domain 20.5 ps short in shift at FF (383 cells added, 616
nets rerouted, no router marker). The final stage now also gives every port's
net the port's name, since the ECO's port buffer left axil_clk_out's old net
named after the port. On that layout ``--only
slack,electrical,parasitics,routing,clocks`` passed slack (36 of 36 items) and
routing, and electrical and parasitics failed only on the two tool rows of
signoff/pending. ``make reports-routed`` gave setup +35.9 ps at SS and hold
+5.2 ps at FF in func and +5.7 ps in shift, flat, insertion up to 541.3 ps at
SS, and two misses: hold buffers at 10.76% of the top's cell area and 107.6 ps
from the earliest register-domain sink to the latest core sink at FF. The
port buffer on axil_clk_out unloaded the clock mux, which brought the register
domain about 11 ps earlier. Excerpts are in runs/reports.

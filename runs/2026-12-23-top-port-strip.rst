Top port strip, slice clock stubs and the reset gate (runs 10 to 13)
=====================================================================

Runs: top synthesis of the RTL with the AXI4-Lite reset gate (commit
f7ed74d), then floorplan, placement, tree and routing stages of the flow of
commits 2474917 to bfe5202, eight threads, in trial build folders
(build/top10 to build/top13). None of them reached the ECO. The last
signed-off figures of the top are still those of run 9 (*Top hold and clock
closing, and the whole sign-off of both levels*).

What changed
------------

- The column slices stand 72 sites (3.888 um) in from the left edge. Each of
  the 402 column link and credit ports meets one BUFx4 in that strip, in the
  row of its slice pin, and that buffer alone meets the pin. The die is
  433.728 um by 622.080 um, a bounding box of 269,812 um2 against the goal of
  270,000. The floorplan check passes with 402 column pins on exactly one
  buffer each, and fails both of its spoiled cases.
- Every slice clk pin is driven by a BUFx8_ASAP7_75t_L three rows above it.
- The slice's clock latency model is now given from the pin's driver output
  over the allowed drive, with mean 183.2 ps at SS (it was 201.0), so the
  tree aims the slices about 18 ps later than before.
- Synthesis of the new RTL gives 21,376 cells. It puts a clock gate on the
  slave's write address and data registers, which now load until held.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 10, first tree
     - old latency model (mean 201.0 ps)
     - tree: setup +19.5 ps at SS and hold met after repair; not routed,
       since the model changed
   * - 11
     - synthesis without clock gates in the slave
     - placement overflowed 493 edges at the east end of the channel above
       u_slice4 (run 10: 8); tree stage -175 ps at SS. The change was taken
       back (commit 349856f)
   * - 10, second tree
     - new latency model
     - setup repair after the tree taken back whole by the router
       (timed in full it had reached -481 ps), -40 ps at SS; at global route
       -159 ps on the links into u_slice7
   * - 10, third tree
     - setup repair on failing paths only (tools/repair_hooks.tcl)
     - tree +14.6 ps before hold repair, global route +10.1 ps after repair;
       detailed routing stopped after 21 iterations at 24 spacing faults,
       all at x = 206.3 to 207.3 um, y = 196.7 to 207.1 um
   * - 12
     - column M5 pattern as on run 9, and one strap of each supply in the
       strip
     - tree +10.6 ps at SS, hold met, no congestion; global route +24.6 ps
       after repair; detailed routing left 19 to 31 faults after 16
       iterations, again at the mouth of the channel above u_slice4 and at
       u_slice7's north-west corner
   * - 13
     - the last 12 um of the channels above u_slice4 and u_slice7 held to
       half density (commit 308dea9, taken back in 42f4334)
     - tree +1.6 ps at SS; global route -0.6 ps after repair; detailed
       routing left 28 faults after 17 iterations, at x = 204 to 207.3 um in
       the channels above u_slice4 and u_slice5 and at x = 232 um above
       u_slice7

Run 10's faults sat where both M5 straps of a pitch stood with their via
stacks, so the strap pattern was put back in run 12. Run 12's faults lie at
the same mouth, so the straps were not the whole cause. The channel above
u_slice4 carries the 134 links of u_slice6 and u_slice7 from the left edge,
which turn down the vertical channel there, next to the trunk's buffers at
the channel's east end. Run 13 held those mouths to half density, as the router's own
message suggested, and the faults stayed, so cell density is not the cause
either. Every fault lies within about 1 um of the column's east edge, where
the channels' rows end, or just inside the channel above u_slice7. The faults
themselves (which nets, which shapes) were not examined, and no layer
assignment of the links was tried.

Not run
-------

The ECO, final stage, GDS, the flat reports and any sign-off of these
layouts. The slice's layout is unchanged since run D (its final DEF hashes
to the value that run D read).

Top runs 30 and 31: the channel crossings
=========================================

Both runs are on the current RTL (the write response one register cycle after the write fires, commit
f7bd3f3) with slice run I as the hardened block. Slice run I is slice run H rebuilt from the committed
flow: its hand-off views came out equal to the committed ones byte for byte, and its whole sign-off gave
SIGNOFF OPEN with the same 26 groups passed (excerpt runs/reports/slice_run_i_signoff.txt). The top runs
at eight threads. Neither run reached a layout that the flow accepts, so the top's committed results,
views and last sign-off remain those of top run 28, on the RTL before the write response change.

The top's synthesis on this checkout gave a netlist equal to run 29's byte for byte, and the flow's
floorplan, placement, clock tree and routing scripts are those of run 29, so run 31 first started from
run 29's routing stage (0 violations). It was then run again from the floorplan with ``make
build/top/eco4.odb`` on the flow of commit 7cc4b85, and every round gave the figures below again.

Run 30: the crossings without rows
----------------------------------

The ECO of run 29 left its last violations where the vertical channel crosses the channels above
u_slice4 and u_slice5, which placement filled with about 360 rebuffer cells each. Run 30 cut those
channels' rows at the vertical channel, so that the crossings would carry wires only, and put the clock
spine's buffers of those channels at the column's east end (runs/patches/crossing_rows_trial.patch).

* Placement met timing (WNS 0.00 at SS on placement parasitics) with no cell in either crossing. The cells
  moved to the rows just east and west of them: 322 cells in the 10 um east of the crossing above
  u_slice5 against 173 before, and 446 against 232 beside the crossing above u_slice4.
* The clock tree spread both levels by 173.6 ps at SS against run 29's 76.7 ps. The balance gave
  u_slice7 one pad, read only 3.6 ps of gain from it as the other names' pads moved its feed, took the
  next five pads from that, and came 72 ps past its target; the balance has no way back from an
  overshoot.
* The routing stage's global route stopped with congestion: 85,190 tracks short on its first routes and
  11,636 after the extra iterations, against 74,377 and 473 on run 29. The short edges lie at the
  crossings' east edge (x 219 to 220 um) and over the west part of u_slice6 and u_slice7 (x 220 to
  280 um), where the wires between the vertical channel and the displaced cells now meet.

Run 31: the committed flow without the ECO's keep-out
-----------------------------------------------------

Commit 7cc4b85 takes back the keep-out of the ECO's cells from the crossings, with which the ECO's route
had stopped at 8, 6, 6, 6 and 6 violations. On run 29's routing stage the flow then repeated trial D of
run 29 exactly, which shows that the top's route repeats at a pinned thread count:

.. list-table:: Run 31, rounds of the committed flow (SS setup on the flow's extraction)
   :header-rows: 1

   * - Round
     - Router violations
     - SS setup (ps)
     - Pins over a limit
   * - ECO (whole route, five calls)
     - 35, 12, 8, 1, 0
     - -44.8 (TNS -287.1)
     - 16
   * - threshold swaps (eco2)
     - no wire changed
     - +10.6
     - 16
   * - closing round (eco3), limit nets routed again
     - 15, 15, 7, 7, 0
     - -14.3 (TNS -35.8)
     - 9
   * - buffer round (eco4)
     - 192, then 1,047; stopped at the growth
     - \-
     - 9 before it

The closing round's reroute of the limit nets is what takes setup from +10.6 to -14.3 ps. Its worst path,
from u_offer_table.older_slot_q[36] to u_arbiter.ahead_q[5], spends 227 ps on net10617, which joins a
BUFx6f at (138, 94) um to a BUFx10 at (216, 95) um, 78 um apart, with 285 um of wire. All nine nets left
over a limit are of this kind: 283 to 380 um of wire between cells 80 to 160 um apart, with one end in or
beside the crossing above u_slice5 or u_slice4.

Trials on run 31's databases, each from the database named, all stopped:

.. list-table::
   :header-rows: 1

   * - Trial
     - From
     - Result
   * - routing obstructions of 1.2 um on M2 to M7 at the 14 slice corners that face the vertical channel,
       during the ECO's route
     - routing stage
     - global route stopped with 135 edges short along the column's east edge at y 193 to 211 um
   * - ECO patching only the nets its edits touch, its cells kept out of the crossings
     - routing stage
     - 38 and 38 violations, at the crossing above u_slice4; stopped
   * - buffer round routed in whole (ECO_CLOSE_WHOLE_ROUTE)
     - eco3
     - 26, 22, 23; two further calls 16 and 16
   * - buffer round with its cells kept out of the crossings and its nets on every layer
       (ECO_CLOSE_KEEP_OUT)
     - eco3
     - 207, 965
   * - the nine limit nets routed again on M6 and M7 (ECO_LIMIT_LAYERS)
     - eco6
     - 29, 34
   * - the same on M2 to M7
     - eco6
     - 5, 12

The patch of these trials is runs/patches/eco_close_trials.patch (seven threads, except the ECO
trials at eight). The flat-budget round on eco3 (in place of the two buffer rounds) routed its 537
delay cells and 833 nets with no violation, and the register clock's round after it stopped on its own
check at -14.2 ps setup. A probe took that flat-budget database through the final stage to sign-off
(`--only slack,electrical`, not a layout of the flow): setup -52.8 ps at SS (11 ends), hold +2.3 ps,
and 13 pins over the 0.32 ns slew limit, up to 0.67 ns.

The routing stage in sign-off
-----------------------------

A second probe took run 31's routing stage itself, with no ECO, through the final stage to sign-off
(`--only slack,electrical`). Setup was +14.8 ps at SS; hold missed by 1.9 and 2.0 ps at two ends at SS
and FF in each mode; 29 pins were over the slew limit at SS, the worst on test_mode's net to the slices
(3.9 ns), and 15 ports met logic without a buffer. The ECO exists for those last two and the hold ends.
A patched ECO with only them (ECO_MINIMAL, runs/patches/eco_minimal_trial.patch: no setup repair and
no hold repair to the register domain's and the scan enable's margins) still added 176 cells, and its
first router call left 38 violations, all but 19 at the crossing above u_slice4; it was stopped there.
The same port buffers and limit repair made on the global routes of the routing stage, before its
detailed route (ROUTE_ECO_EDITS, runs/patches/route_eco_edits_trial.patch, seven threads), took setup on
the global routes from +6.7 to -48.3 ps at SS, and the detailed route ended with 43 violations, most of
them at the two crossings.

A last trial moved the link ports of u_slice7 from the channel above u_slice4 to the channel above
u_slice5, so that each crossing carries one quadrant slice's links
(runs/patches/quadrant_links_trial.patch, eight threads, from the floorplan). Placement met timing and the
clock tree spread both levels by 68.6 ps at SS, but the routing stage's global route stopped with 92
edges short of tracks, now at the crossing above u_slice5 (x 190 to 210 um, y 80 to 110 um).

What it shows
-------------

The crossing above u_slice4 carries the 134 link nets of u_slice6 and u_slice7, which enter at the left
edge in that channel and turn down the vertical channel to the slices' west pins, and the returns of
u_slice4 and u_slice5 to the output stage. The vertical channel has no rows beside u_slice4 to u_slice7 (the floorplan
keeps it for wires there), so every buffer of its long nets stands in the two crossings. The routing stage routes them, but every later change there, whether a whole route, a patch,
a keep-out or an obstruction, leaves violations or closes with detours of two to three times a net's
length that break setup and slew. Cutting the crossings' rows moves the same cells to their edges and
fails the global route. The routing stage's own layout is within a few ps of sign-off's timing, but
neither the ECO after it nor its edits made before its detailed route fit through the crossings, and
moving half of the quadrant's links to the other crossing moves the shortage with them. The two crossings
together are short of room for the wires that the floorplan sends through them. The top's mend needs
more room there (the channels are at the 12 um that the specification allows, and the outline within
0.1% of its ceiling) or fewer wires through them, which is a change of the architecture.

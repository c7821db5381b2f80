Top run 29: the later write response, and the ECO's route at a channel crossing
================================================================================

Top run 29 is the committed flow on the RTL whose write response comes one register cycle after the
write fires (commit f7bd3f3), with slice run H as its hardened block. Slice run H is slice run G
rebuilt, since the slice's RTL did not change: its LEF, its Liberty at SS, TT and FF and its clock latency
model came out equal to the committed views byte for byte. The top's synthesis, placement, clock tree
and routing stage ran as on run 28 (routing stage clean, 0 violations), at eight threads.

The ECO's route
---------------

The ECO removes every wire and routes the whole design again after adding its 290 cells (15 port
buffers, 18 nets over a limit, hold in both modes). On run 29 that route stopped with 35 violations, all
within about 12 um of (212, 200) um, where the vertical channel beside the column of slices (x 206.9 to
218.8 um) crosses the channel between u_slice4 and u_slice3 (y 195.5 to 207.4 um), and the channel
between u_slice5 and u_slice4 at y 92 to 104 um. The router reported more nets than tracks there, among
562 rebuffer cells of the placement stage and 22 of the ECO's own (14 load_slew buffers of its limit
repair and 8 wire buffers). Its message says that a further call goes on from the wires it left.

.. list-table:: ECO and closing round, top run 29 (SS setup on the flow's extraction)
   :header-rows: 1

   * - Flow
     - ECO route, violations after each call
     - ECO setup (ps)
     - After
   * - one call (the flow before 7b1fad9)
     - 35; the round stopped without its database
     - +2.2
     - \-
   * - up to six calls while the count falls (7b1fad9)
     - 35, 12, 8, 1, 0
     - -44.8 (TNS -287.1)
     - threshold round +10.6 ps; closing round stopped, each of its 15 limit nets open at one M1 pin
       after three passes on M4 to M7
   * - the same, with the ECO's new cells kept out of the channel crossings (ac3a02c)
     - 8, 6, 6; stopped without its database
     - -87.0 (TNS -661.9)
     - \-

A fourth form ran in a scratch worktree of commit ca8973c with ac3a02c taken back (trial D, eight threads,
from run 29's routing stage): the ECO repeated the second form (35, 12, 8, 1, 0; -44.8 ps), the threshold
round gave +10.6 ps, and the closing round, with its marker nets opened to the lower layers, left 15, 15,
7, 7 and then 0, at -14.3 ps setup with 9 pins still over a limit. Its buffer round then routed 80 nets
again, left 192 violations, and its marker passes went to 1,047, 1,890, 4,697 and 5,647, so the round
stopped (commit 72e70e8 now ends the passes at the first growth).

The committed flow of commit be9ef2a (the keep-out, with calls that go on at an equal count) ran last, at
eight threads: its calls left 8, 6, 6, 6 and 6 violations, and its sixth call was still running when the
run was ended, so it was not judged.

Two probes ran beside these, outside the make chain: a second router call on the first flow's
failed database left 11 violations (six threads), and the ECO patching only the nets that its edits
touched (ECO_WHOLE_ROUTE=0, six threads) left 33 after its first call and 18 to 170 in its second,
and was stopped. The closing round with the limit nets opened to the lower layers after its first
pass (commit 7fd8a96, four threads, on the second flow's databases) left 15, 15 and then 7.

The extra calls move nets off their short routes. On the second flow, one net of the offer table's path
into the compare stage (rebuffer10237 drives 62.4 fF, and the next buffer sees a 340 ps slew) took the
compare stage's registers u_arbiter.due_q[5], aged_q[5] and ahead_q to -40 to -45 ps, and its limit
nets were those long nets.

What it shows
-------------

The crossings of the vertical channel with the channels between the column's slices are full on this
floorplan. Runs 26 to 28 routed them, and the routing stage of run 29 routed them again with no
violation, but the ECO's whole route on run 29's slightly different placement did not, whether or not
its own cells stood in them. Keeping the ECO's cells out brought the first call from 35 violations to 8
but not to 0, and the router calls that close the route leave long nets that the closing rounds cannot
route again in the same crossings. The next step is to keep cells out of the crossings from placement on, or to give the
crossings more room, and to judge it at the ECO's first route; it was not tried, because a top run with
its sign-off takes about three hours.

Run 29 reached no routed database that the flow accepts, so it has no final layout, views or
sign-off. The top's committed layout results, views and sign-off remain those of run 28, on the RTL
before the write response change (commit 0371d85).

Top trial global route
======================

Run: a global route of the placed top on M2 to M7 (commit bf9c938, the
32-source slice), made to judge the floorplan before the clock tree. It is not
a stage of the flow.

The route left 62,920 gcell edges over capacity, and 5.8% of the die above
100%. The worst edges, about 1,000%, lie along the column's east edge beside
u_slice1 and u_slice2, in the vertical channel. After the route the parasitic
estimate gave WNS -55 ps.

Diagnosis: the review's channel count for R13 counted one return bus (322
wires) per channel and left out the offers and grants of slices 0 to 2, about
120 wires each, which come down the same vertical channel. The plan routes
them over the lower slices on M7, but the router only uses M7 over a slice
where the top's M7 straps leave tracks, and the top's repair buffers crowd the
11.88 um channel, so the wires stay in the channel.

Tried: routability-driven placement (no change), and a soft blockage over the
upper vertical channel (57,541 edges). Neither is a fix.

Open: the channel plan needs a decision before the clock tree, for example
wider M7 gaps over the column for the offer and grant bundles, or a wider
vertical channel than 44 rows where three bundles share it. Nothing was
changed yet. R13 stays open in the review table.

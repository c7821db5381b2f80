Top placement timing
====================

Run: the first placement of the top on the views of a 32-source slice
(207.36 x 93.69 um), SS, func mode, ideal clocks, commit bf9c938.

Global placement, repair of slews and capacitance and detailed placement
alone left the top 222 ps short (TNS -4,867 ps over 62 endpoints). The worst
paths ran from the offer table's grant count through the candidate choice
into the arbiter's pair-order registers, 27 logic levels and about 320 ps of
long wire between the output stage and the vertical channel. An earlier
netlist failed by 382 ps through the arbiter's predict flag into the same
registers.

Fix: a timing repair pass after detailed placement, then detailed placement
again. The logic depth stays, so this path is the first to watch after the
clock tree.

=====================  ============  ===========
                       before        after
=====================  ============  ===========
WNS (ps)               -222          +123.8
TNS (ps)               -4,867        0
hold WNS (ps)          -9.3          -9.3
=====================  ============  ===========

With scan flops and the 24-source slice (commit 08c7a85) the top placed at
+113.9 ps, the worst path now from the fabric time register into the
arbiter's due horizon (a 24-bit subtract). Hold misses by 9 ps at the link
inputs, which pass from a block port straight to a slice pin, with no room for
a hold buffer in between. That needs the slice to meet hold on its link
inputs with a zero minimum input delay once clocks are propagated, and is
open.

Not run: clock tree, routing and the FF corner.

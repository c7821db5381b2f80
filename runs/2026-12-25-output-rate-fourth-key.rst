Output rate over a backlog: a fourth key from each slice (trial)
================================================================

Testing the block at its ports found that three consecutive keys in one slice stop plays from every
slice, not four as the specification claimed. With keys 100, 101 and 102 on link 0, 103 on link 1 and
104 on link 0 (distinct sources, plane A only, all due when CONTROL.enable is set), the first beats come
2, 2, 5 and 2 cycles apart. The top plays u_slice0's two offers and its exact bound in three play slots,
and u_slice0 then publishes nothing above the three granted keys. Its candidate is the granted bound as
a stand-in, which is below every other candidate, so the select's rule 3 stops plays until the first of
the three grants shows in offer_count, 9 cycles after its select. 103 is selected at s+9 rather than s+6.

On random traffic this costs a few cycles whenever three consecutive keys meet in one slice, about one
key in sixteen with four plane A slices, and the output runs well above 2.0 cycles per cell (figures
below). A top that knows nothing of a slice beyond its third key cannot do better, because it never
sees that key before the first grant's pop shows.

The trial
---------

Runs: synthesis of the slice at commit f7bd3f3 with the trial's RTL, the same with the slice's units
kept apart, the slice's flow to its final database in a build folder of its own, and a variant without
the second head's third. The RTL change is runs/patches/next_key_trial.patch.

The slice publishes a fourth key on new ports offer_next_valid, offer_next_time, offer_next_source and
offer_next_overdue, the lowest key beyond its bound, and the top uses it as the stand-in once the exact
bound is granted. The fourth key is exact unless the offers and the bound are one source's head,
second and third, where that third stands in for the source's fourth, which the queue registers do
not hold. The tournament then carries four heads instead of three, the second head's third and the
third head's second, and every merge gains four compares.

.. list-table:: Slice synthesis, SS estimate
   :header-rows: 1

   * - RTL
     - Tournament (um2)
     - Slice cells
     - Slice cell area (um2)
     - Outline at 54% (um2)
   * - as committed (f7bd3f3)
     - 1,717
     - 39,140
     - 9,265
     - 18,639 (203.04 x 91.80 um)
   * - fourth key, exact but for one source's three keys
     - 2,605
     - 46,211
     - 10,153
     - 20,372 (212.54 x 95.85 um)
   * - the same without the second head's third
     - 2,406
     - 45,180
     - 9,975
     - not run

The slice's flow ran through to its final database on the trial (setup +9.0 ps, routed utilization
58.8% in the larger outline). At the starting utilization that the requirements set for the slices
(54%), the outline grows past the slice's ceiling of 18,800 um2, and the top's outline, eight slices in
an L at 269,812 of at most 270,000 um2, grows with it. Kept in the present outline, the slice would start
at 58.8%. Neither fits, so the trial is not taken, and the fault stays open with its tests failing
(section Tests). The key table (1,606 um2 of flops), the source queues (1,713 um2) and the next-slot
table (378 um2) hold no spare area to trade for the tournament's.

Tests
-----

The testbench's order run checks every gap over two cycles between first beats against what the grant
loop allows (three grants at one slice in any eight cycles, and one more cycle where the twin's drop could
not be predicted), in three cases: the five directed keys, a backlog of 400 due keys on random plane A
links, and all eight links at full rate with a 700-cycle mapper stall, whose backlog must clear in the
time that 2.0 cycles per cell against the links' 2.25 gives, plus those allowances. The figures are from
the simulator at the seeds given.

.. list-table:: Order run
   :header-rows: 1

   * - Case
     - Committed RTL (28d51e8 and f7bd3f3)
     - Trial RTL
   * - directed keys, first beats
     - +0 +2 +4 +9 +11, fails
     - +0 +2 +4 +6 +9 (104 is u_slice0's fourth key in its loop)
   * - random backlog, cycles per cell
     - 2.216 (seed 1), 2.271 to 2.306 (seeds 2 to 6), 21 gaps over the allowance at seed 1
     - 2.085 to 2.128; seeds 1, 2 and 4 pass, 3, 5 and 6 show one or two gaps each, all where the
       blocking slice's offers and bound are one source's three keys
   * - full load after the stall
     - 2.20 to 2.23 cycles per cell, 228 to 278 cells still due 12,000 cycles later against about 5,800
     - drains in 6,208 to 6,816 cycles against bounds of 6,301 to 6,923, 2.026 to 2.043 cycles per cell

The trial RTL passed the testbench's twelve runs as they stood before these cases were added. The order run stays in the testbench failing on the committed RTL, a
listed miss (section Open items of the README).

What was not run
----------------

The trial RTL was not laid out at the top and not signed off. The earlier cycle model's 2.01 cycles per
cell with exact third and fourth keys (design review row U2) did not hold in the testbench, which gives
2.09 to 2.13, because four keys in one slice within a loop, and one source's three keys, still stop
plays.

Workload throughput
===================

Run: the testbench's workload run, seed 1, RTL of commit b297f26, in the
simulator and in Verilator (the same traffic from the bench's own generator).

All eight links run at line rate with plane skew of -8 to 40 cycles, and
mapper_ready is held low for 300 cycles to build a backlog. Over the
backlogged window (cycles 2015 to 3515) the output gave 2.027 cycles per cell
against the target of 2.0. Seeds 2 to 4 gave 2.030, 2.000 and 2.004.

The window has nine gaps of 4 to 6 cycles in about 740 plays. Each follows a
slice taking two plays two cycles apart: its next key in order is then its
own third, which it does not offer, so its bound is the lowest candidate and
stands in until the offer reflecting the first grant arrives (8 cycles after
the grant). The bound removed the plan's full stall (R1 with case 1 of the
second reading), but with two offers a slice can still be blind for part of
every loop.

A review of the interface change found the same limit: two offers with two
grants outstanding cannot reach 2.0 on random traffic with this loop, while a
third grantable offer with three grants outstanding gives about 2.02, and
three offers with a shorter loop 2.00.

Fix, in two steps. First the exact bound became a third grantable offer,
with three grants outstanding at a slice (commits f1474a6 and 6ded8d8). That
did not move the figure: in this traffic a slice's two offers are mostly the
head and second of one source, where the bound was only offer 1's key, and no
slice ever took a third grant. Then each source's third key was kept in
registers, so the bound is exact in every case (commit 7ef6f51), and the
window ran without gaps.

=====================  ========  ========  ========  ========
cycles per cell        seed 1    seed 2    seed 3    seed 4
=====================  ========  ========  ========  ========
two offers             2.027     2.030     2.000     2.004
third offer, exact     2.000     2.000     2.000     2.000
=====================  ========  ========  ========  ========

The slice grew by 761 registers (9.5% of placed cell area) and placed at
+84.1 ps. A review's cycle model still finds about 2.01 to 2.06 on random
traffic, where four consecutive keys in one slice within a loop leave a gap.

Side effect on the latency run: it inferred the grant loop from the gap
between a slice's first and third cells, assuming the third grant waits for
the offer refresh. The third key is now granted at once, so that method read
3 and no longer measured the loop. The latency run now takes the gap between
the first and fourth cells, since the fourth key is the first that waits for
an offer counting the first grant. It reads 8 cycles on every slice (target
9), and all eleven runs pass at seeds 1 to 4.

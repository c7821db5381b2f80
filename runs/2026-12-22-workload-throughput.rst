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

Open: the figure stays a miss, listed in the pending list. The check in the
testbench stays at 2.0. The candidates are a third grantable offer (the
requirements name two), a shorter grant loop, or both, and each needs a new
size and timing estimate for the tournament.

================  ========  ======
figure            measured  target
================  ========  ======
cycles_per_cell   2.027     2.0
grant_to_offer    8         9
due_to_beat       9         12
================  ========  ======

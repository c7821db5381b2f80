Slice size and SOURCES
======================

Run: first synthesis of the link slice at the SS corner, flat and with the
hierarchy kept, at SOURCES of 24, 32 and 48 (synthesis script of the slice,
four threads, RTL of the commit that first wrote the slice).

The plan expected about 24,000 cells per slice at 32 sources, 365 cells a
source. The first synthesis gave nearly twice that:

=========  ===========
SOURCES    cells, flat
=========  ===========
24         38,631
32         46,164
48         60,720
=========  ===========

So each source costs about 920 cells on top of about 16,500 that do not depend
on SOURCES. The larger units at 32 sources, with the hierarchy kept:

==================================  ======  =========
unit                                cells   registers
==================================  ======  =========
tournament and offer register       16,101        931
source queues                       13,063      3,401
key table, overdue marks, sweep     11,655      3,239
next-slot table                      2,790        896
SRAM wrappers (five)                 2,317        728
receiver                             1,274        148
free map                               991        136
read engine and returns              1,000        331
==================================  ======  =========

Why the plan's figure was low: every flop is counted with the inverter that
keeps its polarity, the key table has two 128-to-1 read ports of 24 bits (the
second-key refill and the sweep), and the tournament is a top-3 tree that also
gives the bound.

Decision: SOURCES = 24, the smallest value the specification accepts and the
one nearest 24,000 cells. The slice's planned size in its limits (48,000) still
holds. The 24,000 target is not met and is listed as a miss. Reducing the key
table's read ports (one shared port, sweep in idle cycles) is the first
candidate if the area is needed.

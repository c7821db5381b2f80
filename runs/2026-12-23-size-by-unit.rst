Size by unit
============

Run: ``make size-units`` on the working tree of commit 7bb651e with the
AXI4-Lite reset gate and its constraint added, 43 s on four threads, and the
same target on a clean export of 7bb651e (the frozen RTL) with the new
target's files copied in, 47 s. Each level is synthesized twice with the
flow's synthesis script, flat and with every unit kept as a module of its own,
and scripts/size_units.py counts both netlists into build/size/units.txt.
Counts are standard cells, without the SRAMs and the slices.

The top's flat netlist had no split by unit, so its size against the
estimate had no established cause. The split shows it:

======================================  ==========  ===============
Top unit, units kept                    frozen RTL  with reset gate
======================================  ==========  ===============
output_buffer                                5,916            5,922
merge_arbiter                                5,667            5,710
register_file                                5,469            5,166
offer_table                                  3,191            3,231
return_combine                               1,289            1,289
axil_slave                                     330              279
reset_gate                                      \-                6
clock_reset (in the top module)                 60               55
fabric time and slice reset registers           64               64
scan output ties and shared logic                6                6
sum, units kept                             21,992           21,728
flat                                        21,970           21,368
======================================  ==========  ===============

The arbiter and the register file hold most of the excess over the
estimate. The arbiter compares all pairs of the eight candidates in one stage,
and the register file has 34 counters of 32 bits behind one read mux. The slice's
split at SOURCES = 24 is the same on both trees (its RTL is unchanged): the
tournament 13,687, the source queues 11,306, the key table 7,740 and the rest
7,044, for 39,777 kept against 39,135 flat. Both tables are in the
specification, section Size.

Lines from build/size/units.txt::

  sum, hierarchy kept                                     21,728      6,876
  flat synthesis                                          21,368      6,876
  kept less flat                                            +360             +1.7%
  sum, hierarchy kept                                     39,777      9,951
  flat synthesis                                          39,135      9,951
  kept less flat                                            +642             +1.6%

Kept borders cost cells but hardly any area (slice +0.2%, top +0.3%). The
kept netlists hold 929 (slice) and 858 (top) more inverters, because the
inverter behind a flop can no longer fold into a gate of the next unit. The
frozen top came out only 22 cells above its flat count, so the difference is
not a fixed cost. The flat top itself moved by 602 cells (0.4% of area) with
the reset gate and the slave's new load enables. With the units kept, the
register file, whose RTL did not change, came out 303 cells smaller.

A first run kept ``clock_reset`` as well. The constraints find its restart
stage by a name pattern that does not look into kept modules, so the multicycle
path from it was dropped and the register clock was missed in that run. The
target now leaves ``clock_reset`` in the top module and stops when a
constraint names nothing; with ``clock_reset`` kept it stopped as it should.
The top module's own cells are shared out by the registers their logic meets
first, which is exact for registers and close for the logic between them.
No layout was run, and the routed counts in the specification are those on
record.

Slice clock tree, routing and first whole sign-off
==================================================

Run: ``make views-slice gds-slice`` on the link slice (clock tree, global and
detailed routing on M2 to M6, fill, final database, GDS and the hand-off
views), then ``signoff run`` of the whole slice configuration with the supply
feed points and a ``test_mode`` entry added (a scratch copy of
signoff/link_slice.toml). Four threads throughout. Synthesis to GDS took
about 4 minutes and the sign-off 81 minutes (6.1 GB).

The register tree is built with the five SRAM clock pins taken off the clock
net, because the tree builder otherwise balances macros on a tree of their
own. Afterwards each SRAM gets a BUFx16f of its own, fed from the net above
the leaf buffer nearest its clock pin. A first try hung the SRAMs straight on
that leaf, and the 25 fF clock pin put them 10 to 17 ps behind the registers'
mean at SS. With their own buffer they sit inside the registers' spread at
both corners. The tree is bounded at 30 ps and estimated on M5.

The first sign-off (run A) failed hold in shift mode by 19.8 ps, on
``scan_en`` to the SE pin of ``beat_data[63]``, and found three inputs
(``grant_valid``, ``link_valid``, ``scan_en``) that drive logic without a
buffer. The functional constraints hold ``scan_en`` at 0, so repair never saw
its paths. The flow now frees ``scan_en`` once the tree is built, which gives
it a buffer tree and hold repair, and puts a BUFx4 on every input that meets
logic (105 ports). Run B passed slack and electrical in both modes at all
three corners. The global route adjustment also went from 0.15 to 0.10,
which took the last gcell edge out of overflow.

Results
-------

Slack in ps from the flow's own reports at the end of each stage of run B
(5% derates, repair to a 10 ps margin), and from sign-off's extraction.

=====================  ===========  ===========  ============  ========  ==========
Figure                 tree built   tree         global route  routed    sign-off
                                    repaired     repaired
=====================  ===========  ===========  ============  ========  ==========
Setup WNS, SS          -131.6       +29.1        +35.2         +36.5     +42.9
Setup TNS, SS          -28,444      0            0             0         0
Hold WNS, FF           -31.1        +9.9         +10.0         +9.0      +8.6
Hold WNS, SS           -28.4        +25.1        +29.1         +27.6     +27.3
Hold WNS, shift, FF    not timed    not timed    not timed     \-        +8.6
=====================  ===========  ===========  ============  ========  ==========

=======================================  =======================  =======================
Figure                                   run A                    run B
=======================================  =======================  =======================
Hold WNS, shift mode, SS                 -19.8 ps (1 endpoint)    +27.3 ps
Inputs that drive logic unbuffered       3                        0
Global route overflow                    1 edge, adjustment 0.15  0, adjustment 0.10
Router and DRC violations                0 and 0                  0 and 0
Cells (no fill, taps or SRAMs)           46,757                   46,989
Hold buffers                             4,270 (4.6% of area)     4,064 (4.4% of area)
SLVT share of cells                      3.0%                     10.6%
Insertion at SS, min to max              172.6 to 232.3 ps        172.8 to 232.5 ps
Insertion at FF, min to max              103.6 to 137.8 ps        103.1 to 137.5 ps
Clock skew (sign-off)                    26.9 ps                  27.0 ps
Static IR drop                           0.37%                    0.37%
=======================================  =======================  =======================

Insertion is the earliest early and the latest late arrival over every
register and SRAM clock pin, with derates and the constraints' driver on
``clk``.

Lines from the reports::

  run A  fail hold/shift/SS: -0.019823 ns (at least 0), scan_en to beat_data[63]$_DFF_P_/SE;
         1 of 32493 endpoints miss, by 0.01982 ns in all
  run A  fail port_buffers: 3 ports meet logic with no buffer or pad between: grant_valid, link_valid, scan_en
  run B  PASS  slack        36 of 36 items passed
  run B  PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 323 points of power.sources; VSS at the 323 points of power.sources
  run B  SS spread 27.2 (midpoints 188.9 to 216.1)
  run B  SIGNOFF FAIL link_slice (not signed off): 26 passed; failed: gatesim, record

What failed or was not checked
------------------------------

Run B failed two checks. ``gatesim`` failed on the routed netlist in every
test with seed 2, at 2 ns, on the top's own assertion that no two return buses
are busy at once. Sign-off's gate-level runs start every register at random,
and the top's reset registers can pass a one-cycle release at power-up, so the
top's assertions fired before any reset had taken effect (run A had failed
the same way on the output buffer's assertion, on every seed). With the
assertions started after eight cycles of reset (commit fef4c53),
``signoff run --only gatesim`` on the same routed slice passed all 22 items
(2,618 s). ``record`` needs a whole run with ``--record``, which writes the
run table of sign-off, and was not made.

The SRAMs have no layout in the platform, so the GDS holds them as empty
cells and sign-off takes them as black boxes with their LEF pins. Their
timing views are typical only, so every path through them is an estimate.
The kit has one set of extraction rules, so the SS, TT and FF parasitics are
the same file. The deck ran on 42 of the die's 210 windows.

Run C: link hold margin and the recorded sign-off
-------------------------------------------------

The first top layout missed hold at FF by up to 24.5 ps on 268 link inputs of
the column slices. Their ports sit on the slice pins at the die's edge, so the
top cannot add delay, and the slices' registers see the clock 10 to 30 ps after
the top's mean at FF. Repair in the slice now takes the link inputs as 40 ps
earlier than the constraints' minimum (``link_hold_extra`` in
flow/slice/settings.tcl), and the reports and sign-off read the constraints
unchanged. ``make gds-slice views-slice`` on commit 0be89f0 took about 3
minutes. The whole sign-off ran with ``--record`` on that layout, with the
testbench of commit f9fb439 (then in the working tree), in 100 minutes on four
cores, and passed.

=======================================  =======================  =======================
Figure                                   run B                    run C
=======================================  =======================  =======================
Link input hold at FF (flow, extracted)  about +9 ps              +65.4 ps
Setup WNS, SS (sign-off)                 +42.9 ps                 +42.7 ps
Hold WNS, FF (sign-off)                  +8.6 ps                  +8.9 ps
Cells placed (no fill)                   46,989                   47,285
Clock skew (sign-off)                    27.0 ps                  27.9 ps
Insertion at SS, min to max              172.8 to 232.5 ps        171.7 to 232.7 ps
Insertion at FF, min to max              103.1 to 137.5 ps        103.3 to 138.0 ps
Static IR drop                           0.37%                    0.37%
Mutants, all and control                 pass                     93.3% and 85.0%
Lines and branches covered               not run in B             99.6% and 99.5%
=======================================  =======================  =======================

Lines from the report::

  PASS  slack        36 of 36 items passed, 2065 s
  PASS  drc          3 of 3 items passed, 5365 s
  PASS  gatesim      22 of 22 items passed, 5834 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS link_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The SRAMs have typical timing views and no layout, so paths and power through
them remain estimates, as sign-off notes. The record check compares later runs
with runs/signoff.csv, which this run wrote.

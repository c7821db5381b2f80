Top flat budgets and the whole sign-off
=======================================

Top run 25 is the database of the third closing round (record *Top closing rounds after the ECO*). Top
run 26 adds the flat-budget round of ``flow/top/eco_flat.tcl`` (commit 1d5eaaa, in the make chain from
commit 1b61af5) and the final stage. Both at eight threads; the round was also run at six threads in a
scratch folder first, and the final DEF came out the same, line for line.

Run 25: the whole sign-off, stopped
-----------------------------------

The hand-off views were regenerated from run 25 (commit c711b11) and a whole sign-off with
``--record`` started at ``-j 8``. After 69 minutes 26 groups had passed and none had failed (gatesim,
bench, coverage, lvs, ir, power, slack and electrical among them); drc, mutants, levels, goals and
record had not ended. It was stopped there, because the flat reports below had found two misses that
the whole sign-off does not judge, and run 26 replaced the layout.

Run 25: flat timing on sign-off's extraction
--------------------------------------------

``make reports-signoff`` on run 25, with the SPEF of that stopped run and of slice run F:

- core_clk insertion 601.0 ps at SS (limit 595 ps), at u_slice7's and u_slice5's latest registers;
  the flow's extraction read 576.5 ps (``make reports-routed``).
- Hold at FF: -6.7 ps in func at 5 ends, all mapper outputs (mapper_header[10] the worst), and
  -16.5 ps in shift at scan_out[34] and scan_out[35]; sign-off, which times the slices by their
  Liberty views, read +3.6 ps at FF and +4.3 ps at SS over the same layout.
- Setup +16.7 ps at SS across u_slice6; both clocks together spread 125.0 and 127.2 ps.

Why flat hold read lower at the output ports
--------------------------------------------

The constraints count every core port budget from the register nearest the mean clock arrival at the
block's registers. In the top alone, as the flow and sign-off time it, those are the top's own
registers; flat, they are all of the block's registers, most of which sit inside the slices and are
clocked later than the top's mean. Sign-off's effective constraints name
``u_output_buffer.g_entry[2].stored[196]`` as the reference; the flat session named
``u_slice5/u_queues.third_time[136]``, which also shares less of the tree with the launching
registers, so less of the path is given back as common. The mapper registers are clocked early (the
output stage's gated region) and their port paths are about 30 ps at FF, so the later reference
takes their hold:

.. list-table::
   :header-rows: 1

   * - End, mode
     - Sign-off, FF (ps)
     - Flat on sign-off's SPEF, FF (ps)
     - Difference (ps)
   * - mapper_header[10], func
     - +39.5
     - -6.7
     - 46.2
   * - mapper_data[8], func
     - +45.1
     - -1.2
     - 46.2
   * - mapper_header[10], shift
     - +41.6
     - +0.2
     - 41.4
   * - scan_out[34], shift (register domain)
     - +37.9
     - -16.5
     - 54.3

139 mapper outputs lay within 10 ps of hold flat in func at FF. Clocking the mapper registers later
was ruled out: their data inputs from the output buffer's entries had 11 to 13 ps of hold flat at FF.

Run 26: the flat-budget round
-----------------------------

- The clock root, ahead of every sink of both clocks, was swapped to the SLVT flavour of the same
  cell (outline and pins alike, no wire changed): the flow's nominal core_clk insertion at SS went
  from 507.9 - 593.3 to 498.4 - 583.8 ps, every path's slack unchanged.
- Every output that counts from the core registers got a hold requirement of 60 ps, the largest
  difference above plus about 5 ps, in both modes, with only those ports' nets open to the repair:
  587 HB delay cells added and 18 drivers resized on 360 port nets (the six column credits run through
  their strip buffers and were held). 918 nets were routed again, with no violation at the first pass.
  The round took 86 s.
- Flow extraction after it: setup +31.8 ps at SS, hold -2.3 ps at SS and -2.1 ps at FF at
  ``u_offer_table.recent_slot_q[30]`` and ``[53]`` (unchanged from run 25), no pin over a limit.
- Hold buffers 8.14% of the top's cell area (7.49% on run 21), SLVT 6.8% of cells.

Sign-off ``--only slack,electrical`` on run 26: setup +29.2 ps, hold +4.4 ps, 36 of 36 slack items and
13 of 13 electrical items pass.

Flat on sign-off's extraction of run 26 (that run's SPEF and slice run F's), the clock and timing
reports of ``make reports-signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - core_clk insertion, SS (limit 595 ps)
     - 601.0
     - 591.9
   * - core_clk skew, SS / FF (limit 100 ps)
     - 71.5 / 63.9
     - 71.5 / 63.9
   * - axil_clk skew, SS / FF
     - 63.6 / 36.6
     - 63.6 / 36.6
   * - both clocks together, SS / FF (the report's own item)
     - 125.0 / 127.2
     - 125.0 / 127.3
   * - setup, func SS
     - +16.7
     - +18.6
   * - hold, func SS / FF
     - +4.3 / -6.7
     - +4.3 / +3.6
   * - hold, shift SS / FF
     - +4.3 / -16.5
     - +4.3 / +3.6

On the flow's extraction (``make reports-routed``) run 26 reads core_clk insertion 566.9 ps at SS,
setup +27.2 ps, and hold -2.3 ps at SS and -2.1 ps at FF at the one end above, in both modes; sign-off's
extraction reads +4.3 and +3.6 ps there.

On run 26 ``make scan-shift-routed`` shifted all 36 chains with the databases' lengths (2,688 cycles)
and ``make reset-x-routed`` found the 12 control outputs known in all 400 cycles after reset in the
three release orders, in RTL and on the routed netlist.

Extraction correlation on run 26
--------------------------------

``make reports-correlation`` on run 26 (sign-off's SPEF from the ``--only slack,electrical`` run,
the layout the same; table in ``runs/reports/extraction_correlation_run26.rst``, generated by
``scripts/reports/correlation_table.tcl``). Sign-off's extraction read flat setup 8.6 ps worse at SS
in func (+18.6 against +27.2 ps) and hold 5.7 to 6.7 ps better at the worst ends. By class of hold
path at FF, its largest loss against the flow's was 29.3 ps (func) and 29.0 ps (shift) out of the
register domain, under that class's 45 ps margin; 25.0 ps from a slice into the top, 22.6 ps inside
the top, 16.8 ps from scan_en (margin 25 ps) and 17.4 ps from other inputs. Every class's worst end
on sign-off's extraction is positive (3.6 ps at the least, slice to top).

Run 26: the whole sign-off
--------------------------

The hand-off views were regenerated from run 26 (commit c9b1981; ``views-compare`` and
``views-consistency`` pass) and the whole sign-off ran with ``--record`` at ``-j 10``
(build/signoff/egress_merger), slice run F under build/signoff/link_slice: SIGNOFF PASS, 30 groups
passed, frozen, antenna, faults and record not applicable, in 5,695 s (DRC the last to end). Setup
+29.2 ps and hold +4.4 ps at SS (+4.8 ps at FF), 13 of 13 electrical items, DRC with no violation on
the 555 windows that the deck ran, LVS and levels pass, IR drop 1.84% against the top's 2%, power
300.2 mW (282.3 mW of it the eight slices at their own run's 35.29 mW), mutants 90% of all and 95% of
control, line and branch coverage 99.78% and 99.73%. Excerpt: ``runs/reports/top_run26_signoff.txt``;
the figures are in ``runs/signoff.csv``.

Release bars
------------

After the record run, ``signoff run --release`` ran on both levels on the same layouts and the
recorded figures (commit 363acdb): the top gave SIGNOFF PASS with 31 groups passed and its record
item 21 of 21 within 2% of ``runs/signoff.csv`` (``-j 10``, 5,383 s to the end of DRC), the slice
SIGNOFF PASS with 30 groups and record 19 of 19 (``-j 4``). Excerpts:
``runs/reports/top_run26_release.txt`` and ``runs/reports/slice_release.txt``. ``make signoff`` from
a clean clone, which rebuilds both levels from synthesis, has not run.

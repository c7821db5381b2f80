Register clock window (top run 28, and trials on top run 27)
============================================================

The flat clock report fails one figure on every final layout since run 21: the window over the sinks of
both clocks together, core_clk's and the register clock's (axil_clk), which the specification (section
Clocks) holds to 100 ps. On sign-off's extraction of run 26, and of run 27 that repeated it, it is
125.0 ps at SS and 127.3 ps at FF, with each clock alone inside 100 ps: the register domain's sinks lie
at 466.9 to 530.5 ps at SS against the core domain's 520.4 to 591.9 ps, and at 262.9 to 299.5 ps at FF
against 326.2 to 390.2 ps. The integration tables give 227.2 and 179.7 ps in shift, where the clock mux
passes core_clk around the divider.

Runs: probes with one corner loaded on run 27's databases (top run 27 is the clean-clone rebuild of
record *Clean-clone rebuild and sign-off with the release bars*); a first version of a round for the
register clock on run 27's flat-budget database (trial A, four threads); the round as committed
(commit 131dcbf, ``flow/top/eco_clock.tcl``), which is that version with a hold repair of every end,
on the same database at eight threads (top run 28, in the make chain from commit 0371d85); and a trial
of the same delay cells inside the ECO, from run 27's routed database (trial B, four threads). The
trials ran in a scratch copy of the repository.

Where the register domain moves
-------------------------------

The register domain's sinks, midway between early and late arrival at SS, by stage of run 27. The
stages before extraction time estimated wires (the CTS stage's own report, and probes that route
globally and estimate); the last rows are on extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage and parasitics
     - Register domain (ps)
     - Core domain, both levels (ps)
     - Clock mux delay (ps)
   * - clock tree stage, estimated (cts_insertion.rpt)
     - 623.8 to 702.0
     - 537.0 to 604.2
     - \-
   * - routing stage, global route estimate (route_insertion.rpt; probe 607.8 to 685.0)
     - 608.1 to 685.4
     - 532.9 to 610.3
     - 143.3
   * - after the ECO's port buffer on axil_clk_out (eco2, probe, estimated)
     - 551.4 to 631.2
     - 525.1 to 595.1
     - 104.9
   * - flat-budget round (eco6, probe, estimated)
     - 542.4 to 622.2
     - 516.6 to 586.2
     - 104.9
   * - flat-budget round (eco6, the flow's extraction)
     - 450.3 to 514.2
     - 498.4 to 583.8
     - 77.1
   * - final, sign-off's extraction (make reports-signoff)
     - 466.9 to 530.5
     - 520.4 to 591.9
     - \-

Two steps move the register domain about 140 ps earlier at SS after the clock tree stage balanced it,
while the core domain moves less than 20 ps:

- The clock mux drives both the register clock's tree and, until the ECO, the forwarded clock's port
  wire. The ECO's buffer on axil_clk_out takes that wire off the mux: the mux's delay falls from 143 to
  105 ps on estimated wires, and the domain comes about 55 ps earlier.
- On the same layout, the extracted register tree is about 85 ps faster than its estimate: the mux
  105 against 77 ps, and the four buffer stages behind it 72, 71, 47 and 35 against 54, 41, 33 and
  31 ps. The core tree's estimate and extraction agree within about 18 ps. Why the register tree's
  estimate is so much slower was not found.

The clock tree stage had no way to see either. It found the register domain late on its estimates
(its report: the divider "cannot come earlier", round 3 at 622.4 ps against a goal of 607.6 ps) and
added nothing.

Delay cells on the register clock's feeds, after the flat-budget round
----------------------------------------------------------------------

The round after the flat-budget round (``flow/top/eco_clock.tcl``) reads eco6, and on the flow's
extraction:

- counts delay cells (BUFx4) ahead of the divider's clock pin, which moves the register domain in
  func alone, and ahead of the clock mux's shift input, which moves it in shift alone, taking for each
  the count that gives the narrowest window of both clocks over SS and FF;
- inserts them, legalizes only them, routes their nets again and extracts;
- measures the gain of one cell (func: 25.9 ps at SS and 15.1 ps at FF; shift: 25.4 and 14.7 ps) and
  corrects the counts in a second round, which added none;
- mends hold on the register domain's data, scan and enable inputs to a 10 ps margin;
- in run 28 only, mends hold at every end that the flow's extraction reads under 10 ps, because the
  flow's flat report judges that extraction (the one end of runs 26 and 27 at -2.3 ps among them);
- stops without its database when both clocks still spread over 100 ps in either mode or setup misses
  in any scene (added after run 28, which it passes; ``make eco-top-bad`` is its failing case, where no
  delay cell is allowed and the round stops at 133.5 ps in func at SS).

It added two cells ahead of the divider and six ahead of the mux's shift input, and routed 9 nets again
with no violation. In run 28 the hold repair then added 11 delay cells and routed 22 nets again with no
violation (82 s). The final DEF of run 28 is the same as that of the round run again at eight threads
with the check added. Results (trial A's sign-off figures are from ``--only slack,electrical`` and its
own flat reports):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Trial A
     - Run 28
   * - both clocks' window, func, the flow's extraction (make reports-routed figures)
     - 116.6 ps SS, 102.3 ps FF
     - 68.5 ps SS, 72.2 ps FF
     - 68.5 ps SS, 72.2 ps FF; every figure of make reports-routed passes, hold +10.3 ps
   * - both clocks' window, shift, the flow's extraction (the round's own measure)
     - 236.6 ps SS, 165.9 ps FF
     - 85.4 ps SS, 77.6 ps FF
     - 85.4 ps SS, 77.6 ps FF; on sign-off's, 76.2 ps SS and 91.9 ps FF (make integration-tables)
   * - both clocks' window, func, sign-off's extraction (make reports-signoff)
     - 125.0 ps SS, 127.3 ps FF
     - 73.4 ps SS, 97.3 ps FF
     - 73.4 ps SS, 97.3 ps FF
   * - register domain, sign-off's extraction
     - 466.9 to 530.5 ps SS, 262.9 to 299.5 ps FF
     - 518.5 to 582.1 ps SS, 292.9 to 329.5 ps FF
     - the same
   * - flat timing on sign-off's extraction
     - setup +18.6 ps, hold +4.3 ps SS and +3.6 ps FF in both modes
     - setup +18.5 ps, hold +4.3 and +3.6 ps in both modes; every figure of make reports-signoff passes
     - setup +16.0 ps, hold +18.1 ps SS and +3.6 ps FF in both modes; every figure passes
   * - sign-off
     - setup +29.2 ps, hold +4.4 ps
     - setup +26.2 ps, hold +4.4 ps; both groups pass
     - whole run with ``--record``: SIGNOFF PASS, 30 groups, setup +29.2 ps, hold +4.8 ps
   * - worst setup on the flow's extraction
     - +31.8 ps
     - +3.8 ps, u_axil_slave.write_word[4] to u_register_file.playout_delay[11]
     - the same

Run 28's whole sign-off is excerpted in runs/reports/top_run28_signoff.txt and its flat reports in
top_run28_signoff_spef_reports.txt. ``make scan-shift-routed`` and ``make reset-x-routed`` pass on it.
Its hold buffers are 8.15% of the top's cell area and SLVT 6.8% of its cells (``make reports-routed``).

Two weaknesses stay:

- The window at FF on sign-off's extraction is 97.3 ps, 2.7 ps inside the limit. The round counts on
  the flow's extraction, which reads the top's earliest core register (a register file counter) 22 ps
  earlier than sign-off's at both corners and the register domain 11 to 16 ps earlier, so it chose two
  cells where sign-off's figures favour three (about 88 ps at SS and 82 ps at FF). The count should
  allow for that difference, measured in the correlation of the final layouts.
- The worst setup path on the flow's extraction now runs from the register domain into the register
  file (+3.8 ps), since its launch moved 52 ps later at SS. It carries seven hold delay cells (about 430 ps) from the ECO's 45 ps repair of the paths out
  of the register domain, which the ECO made while that domain launched about 50 ps early in func and
  about 150 ps early in shift. With the domain in place, most of those cells are no longer needed.

Trial B: the same delay cells before the ECO's hold repair
----------------------------------------------------------

So that the hold repair sees both domains where they stay, trial B counts and inserts the cells in the
ECO itself (``flow/top/register_clock.tcl``, sourced by a trial copy of ``flow/top/eco.tcl`` right
after the forwarded clock's port buffer, on the extracted routed wires with the two changed nets
estimated), and then runs the ECO, its threshold round, the three closing rounds, the flat-budget round
and the final stage unchanged, at four threads, from run 27's routed database.

At the ECO's start the register domain read 490.2 to 555.5 ps at SS in func and 387.6 to 452.8 ps in
shift, against 497.2 to 580.3 ps for the core domain, so the ECO added one cell ahead of the divider
and five ahead of the mux's shift input. Its hold repairs then added 208 cells and resized 63, where
run 27's ECO added 313 and resized 65.

.. list-table::
   :header-rows: 1

   * - Stage, the flow's extraction at SS
     - Run 27
     - Trial B
   * - ECO
     - setup -62.0 ps, hold +1.4 ps
     - setup -33.0 ps, hold +7.9 ps
   * - threshold round (eco2)
     - setup -2.2 ps, hold +1.4 ps
     - setup -10.3 ps, hold +7.9 ps
   * - first closing round (eco3)
     - setup +15.7 ps, hold +2.6 ps
     - setup -23.4 ps, hold +8.4 ps
   * - second closing round (eco4)
     - setup +30.7 ps
     - stopped: 6 routing violations left after its last pass

Trial B ran at four threads, where the flow's rounds run at eight, so its routes and repairs differ
from run 27's beyond the delay cells, and it did not reach the final stage. It shows fewer hold cells
and more hold slack after the ECO, and a setup miss that the closing rounds did not mend, which was
not traced. It was not taken further.

What this leaves
----------------

Run 28 meets every figure of both flat reports and exit criteria 1 and 2 (integration notes, section
Exit criteria 1 and 2), and the top's whole sign-off passes on it. The round adds its cells after the
ECO, so the hold cells that the ECO added while the register domain was early stay, and the window at
FF on sign-off's extraction has 2.7 ps to spare. Moving the cells ahead of the ECO's hold repair, as
trial B did, is the better place once its setup loss in the closing rounds is understood. Run 28 has
not been through a clean-clone ``make signoff`` with the release bars; run 27 was, on the flow before
the round.

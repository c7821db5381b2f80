Top closing rounds after the ECO
================================

Top runs 23 to 25 start from top run 21's database after the ECO's threshold round (``eco2.odb``,
commit 532502f) and add the two closing rounds of ``flow/top/eco_close.tcl`` (commit 85e9e7a), each
followed by the final stage and the GDS stream. Run 25 is the committed flow's result. Eight threads throughout. Sign-off ran
``--only slack,electrical`` on each; no whole sign-off has run on either. Excerpts are in
``runs/reports/top_runs23_24_slack_electrical.txt`` and ``runs/reports/top_run25_partial_signoff.txt``.

Why the flow read setup better than sign-off
--------------------------------------------

Top run 21's whole sign-off read -16.7 ps at SS on the link input ``link_data[449]`` to
``u_slice7/link_data[1]``, where the ECO's own extraction read +10.7 ps. Four sessions were run on
``eco2.odb`` (scratch scripts, not committed):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Constraints
     - SS setup (ps)
   * - the flow's extraction
     - read before extraction, as in the ECO
     - +10.7
   * - the flow's extraction
     - read again after it
     - -4.3
   * - sign-off's SPEF of run 21
     - read before it
     - +0.2
   * - sign-off's SPEF of run 21
     - read again after it
     - -16.8

The SDC counts port budgets from the core registers' mean clock arrival and picks the reference
register when it is read. The ECO read it on a layout without parasitics, where the register it chose
came 16.9 ps earlier than the one chosen on extracted wires; sign-off reads its SDC on its extracted
layout. With the constraints read again the session reproduced sign-off's figure within 0.1 ps. The
rest, 12.5 ps on this path, is the two extractions. Setting the platform's via resistances on the cut
layers before the flow's extraction changed no figure.

The slew misses
---------------

Sign-off's 11 pins over 0.32 ns on run 21 were on nets of 80 to 240 um of wire, mostly on M2 and M3,
behind BUFx16f repair buffers or a scan flop, where the ECO's whole route had made them long; one is a
slice output (``u_slice4/return_header[19]``). The ECO's limit repair had mended the 149 pins of the
layout before its whole route, which then made these.

Run 23: first round
-------------------

The 9 nets over a limit were routed again on M4 to M7, every other wire kept. The first detailed
route left 2 shorts at nets it had not destroyed (M2 at the north end of the vertical channel, M6
south of u_slice5); the second pass over the markers left 5, the third 0. 31 cells were swapped to a
faster threshold flavour to a 25 ps margin. Flow extraction: -2.2 ps before, +15.7 ps after, 14 limit
pins down to 6. Sign-off: setup -5.5 ps (the same end, 1 of 14,778), hold +4.8 ps, slew 5 pins, worst
0.34 ns. Round time 2,253 s. A first trial of the same round without the marker passes stopped at the 2
shorts.

Run 24: second round
--------------------

The nets within 5% of the limit (9) were buffered with every other net held, cells on paths under a
30 ps setup margin were sized, 25 cells were added and 51 added or changed, and 83 nets were routed
again on M4 to M7 with no violation after the first pass. Flow extraction: setup +30.7 ps, hold -2.0 ps
at SS and -1.1 ps at FF, 1 limit pin. Sign-off: setup +25.4 ps and hold +4.6 ps, slack passes 36 of
36; slew 1 pin, ``remap15851/E`` at 0.352 ns, on a net that the round routed again. Round time
1,168 s. A first run of the round with buffers alone (no margin under the limit, no sizing) took 95 s
and left setup at +13.9 ps and one pin at 0.3202 ns in the flow's extraction; it was replaced by the
round above.

Run 25: third round
-------------------

The same round as run 24 on its database: 2 nets within 5% of the limit, 6 cells added, 9 nets routed
again with no violation after the first pass, no swap. Flow extraction: setup +30.7 ps, hold -2.4 ps at
SS and -2.1 ps at FF, no limit pin. Sign-off ``--only slack,electrical``: both pass, setup +25.0 ps,
hold +4.3 ps, no pin over a limit. Round time 135 s. On the same layout sign-off ``--only lvs,levels``
passes both (LVS 7 of 7, with the corner fill; levels with slice run F), and make scan-shift-routed (36
chains) and reset-x-routed pass.

Open
----

- No whole sign-off, DRC or flat report has run on runs 23 to 25. The whole sign-off of run 25
  with ``--record`` is next.
- The flow's hold read -2.4 ps at SS after the sizing of runs 24 and 25; sign-off read +4.3 ps. The
  two disagree in sign, and which paths the flow reads short was not looked at.
- The ECO (``flow/top/eco.tcl``) still reads the constraints before extraction, so its setup repair
  and its hold margins (10, 45 and 25 ps) count port budgets from the earlier reference register. It
  was not run again.
- The first round's script gained the buffer round afterwards; its own path is unchanged, and run 23
  was not run again under the final text.
- The views (``views/``) are still those of run 21; the closing rounds changed the top's cells.

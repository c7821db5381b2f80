Top hold and clock closing, and the whole sign-off of both levels
==================================================================

Runs: the slice's whole sign-off on its layout of commit 0be89f0 with the
RTL frozen at 13ca6bf (run D), then the top's clock tree, routing, ECO and
final stage from the placement of run 6 (run 9, commits a80c8ee and
af1a93e, eight threads), ``--only slack,electrical,...`` between ECOs, and
the top's whole sign-off on the final layout. Sign-off is version 1.6d.

Slice run D
-----------

``signoff run signoff/link_slice.toml -j 6 --record`` on the slice layout as
make rebuilt it after the freeze, from the flow of commit 0be89f0 and the
RTL of 13ca6bf, whose only change since run C starts the slices' assertions
after reset in simulation. It ended in SIGNOFF PASS in 3,942 s, with the
same figures as run C, wire length included: setup +42.7 ps at SS, hold
+8.9 ps at FF, IR drop 0.37%, mutants 93.3% and 85.0% of control, 563 of 565
lines (99.6%) and 227 of 228 branches (99.56%) covered. runs/signoff.csv was
rewritten with the same values. This is the run that the top's levels check
reads.

Causes of the top's two misses
------------------------------

Read on run 6: its tree before repair (cts_tree.odb, timed in the flow's tool)
and its routed layout with the ECO (make reports-routed):

- Hold buffers were 10.76% of the top's cell area. Before repair, 1,300
  register data pins missed hold at FF by up to 72 ps, nearly all core_clk
  to core_clk: the return junctions into the output buffer's entries (582
  ends) and the slices' outputs into the offer table (about 600). The slices'
  clock-to-output and the top's trunk scale differently between SS, where the
  tree is balanced, and FF. Timing the same tree with FF alone loaded gave
  the same count as with both corners loaded, so the multi-corner latency
  trap of the divided clock was not the cause here. The platform bars the HB
  delay cells with every fractional drive; on one tree, repair at a 10 ps
  margin took 386 um2 with them freed and 674 um2 without.
- Both clocks together spread 107.6 ps at FF. The register domain's registers
  came 30 ps before the earliest core register at SS and 39 ps before it at
  FF in the routed layout, though the tree stage had placed them inside the
  core's range on its global-route estimate: routing and the ECO's port
  buffer on axil_clk_out shortened the path through the divider and the clock
  mux more than the others. The register domain's setup paths into the core
  had 120 ps to spare at SS.

Run 9
-----

The tree stage frees HB1xp67 to HB4xp67 (LVT) for hold repair alone, in the
tree, routing and ECO stages, and pads the divider's feed towards the core
target plus 40 ps. Placement is that of run 6, unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (make reports-routed, final layout)
     - Run 6 with its ECO
     - Run 9 with ECO d
   * - Setup WNS, func at SS
     - +35.9 ps
     - +12.8 ps
   * - Hold WNS at FF, func and shift
     - +5.2 and +5.7 ps
     - +9.2 and +8.9 ps
   * - Both clocks' spread, SS and FF
     - 86.6 and 107.6 ps (miss)
     - 53.9 and 69.3 ps
   * - core_clk skew, SS and FF
     - 56.8 and 68.2 ps
     - 53.9 and 57.4 ps
   * - Insertion, latest sink at SS
     - 541.3 ps
     - 538.0 ps
   * - Top hold buffers
     - 10.76% (miss)
     - 7.22%
   * - Top SLVT share
     - 9.5%
     - 13.9%
   * - Router markers after routing and ECO
     - 0 and 0
     - 0 and 0

The tree stage put the register domain at 594 to 600 ps at SS on its estimate
(core 502 to 580); routed, it came at 502 to 506 ps, inside the core's 484 to
538 ps. Setup at SS fell to +12.8 ps, ending at the fabric_time input
registers.

ECOs on run 9
-------------

- ECO a (margins 5 ps for all ends and 25 ps for the register domain's nets,
  as on run 6): ``--only slack,electrical,parasitics,routing,clocks`` failed
  slack on hold in shift at FF, 4 endpoints by up to 3.1 ps, from the register
  domain into the channel registers of u_offer_table. Sign-off's own
  extraction gave the trunk's long stages to the lower channels 4 to 13 ps
  more delay each than the flow's, so that path read +34.0 ps in the flow and
  -3.1 ps in sign-off. Timing the same layout in the flow's tool with sign-off's
  parasitics gave -3.15 ps, which places the difference in the extraction.
- ECO b: setting the kit's via resistances on the cut layers before the flow's
  extraction changed neither the ECO's figures nor the delays of that path;
  the change was not kept.
- ECO c (margins 10 and 45 ps): 3 endpoints still missed by up to 2.9 ps, from
  scan_en to SE pins of u_offer_table, where sign-off's input delay counts
  from the core registers' mean arrival in its own extraction (19 ps worse
  than the flow's reading).
- ECO d (a third pass on the nets of scan_en's buffer tree, at 30 ps): 1,179
  cells added in the ECO, no router marker, and ``--only slack`` passed 36 of
  36 items.

The flow's own flat timing reads the flow's extraction, so on these paths it
is more hopeful than sign-off by up to 37 ps; the margins above stand for
that difference and are listed as a weakness in the README.

Scan shift and four-state reset on the routed levels
----------------------------------------------------

``make scan-shift-routed reset-x-routed`` on the final databases of both
levels (run 9 with ECO d): all 36 chains shifted with the databases' lengths
(2,688 cycles), and no control output was unknown in the three reset orders,
at RTL and on the routed netlist. The same targets passed on run 6 with its
ECO.

Whole top sign-off
------------------

Two configuration gaps showed when the top's structure and crossings checks
first ran on a readable netlist: the AXI4-Lite address bits [1:0], which the
slave ignores, were not listed as unread inputs (a930a21), and the two
asynchronous resets and the slices' scan inputs in func had no crossing
entry (40fb969). Each stopped a whole run in its first minutes, and the run
was started again.

``signoff run signoff/egress_merger.toml -j 6 --record`` on run 9 with ECO d,
configuration of commit 40fb969, took 7,071 s (DRC the longest, then the
mutants at 5,149 s) and ended in SIGNOFF FAIL: 26 checks passed, failed:
gatesim; open: parasitics, electrical (the two tool rows). levels passed
against slice run D.

=====================================  ====================================
Figure (sign-off)                      Top, run 9 with ECO d
=====================================  ====================================
Setup WNS, func at SS                  +9.9 ps
Hold WNS, FF (func / shift)            +10.0 ps / +5.6 ps
Slack items                            36 of 36
Static IR drop (limit 2%)              1.84%
DRC, LVS, grid, routing                pass
Mutants, all and control               90.0% and 90.0%
Lines and branches covered             99.8% and 99.7%
Power, with each slice's own run       299.3 mW
Cells over both levels                 335,004
=====================================  ====================================

gatesim failed in 11 of its 22 runs, each at the random start state seed2
and at no other (the all-ones start and seeds 1 and 3 passed): the bench's
handshake check saw rvalid high at cycle 2 with axil_rst_n_out high, while
both reset pins were low from the start. The slave's outputs and
axil_rst_n_out are gated by the register domain's synchronized reset, which
holds its start state for the first core_clk edges; the interface
specification (section Resets) has the reset gate them directly. The
waveform was not examined. The failure stands in signoff/pending, and the
RTL change it calls for waits for the next layout.

The mutants that survived the draw (offer table bound_open, a register file
counter bit, two source-queue head_valid bits, the header SRAM's
push_second) have no better test yet; they are listed in the README.

# Bullace-EGM egress cell merger

Bullace-EGM is the egress cell merger of a dual-plane OTN fabric interface
chip, in ASAP7 at 850 MHz. It takes 72-byte TDM cells from eight fabric links,
four per plane, buffers each link in a hardened partition (the link slice,
placed eight times, with five SRAMs each), and plays every cell once, in
timestamp order, to the egress mapper as 256-bit beats once its playout delay
has passed. The second copy of each cell, from the other plane, is dropped.
Registers and discard counters sit behind AXI4-Lite at half the core clock.

![Routed top level, run 25: six slices in the left column, the output stage and two slices in the lower right, the notch outside the die](doc/images/egress_merger_routed.png)

The link slice is signed off: its whole sign-off passed (SIGNOFF PASS, run D
with `--record`, on the slice layout of commit 0be89f0's flow and the RTL of
the freeze, again as run E on the bench of commit 0c0418c, and as run F on
the slice rebuilt from synthesis, commit c6efb4c). Its layout has not changed:
rebuilt from synthesis with the committed flow, its LEF, Liberty and clock
latency model came out byte for byte as committed, and run F's figures equal
run D's. The top
is not signed off. Top run 21 is the committed flow rebuilt from synthesis in
an empty build folder (run record *Top rebuilt from synthesis, and long nets
on the upper layers*); its whole sign-off with `--record` passed 26 groups,
DRC, gatesim and mutants among them, and failed slack (setup at SS 16.7 ps
short, link inputs of u_slice7), electrical (11 pins over the slew limit),
lvs (n-wells with no tap between the cleared slice corners) and levels (no
slice run in the emptied build folder). The final stage now fills those
corners, and three closing rounds after the ECO (run record *Top closing
rounds after the ECO*) take run 21 to run 25, the committed flow's present
result: on it sign-off's slack and electrical groups pass (`--only`, setup
+25.0 ps, hold +4.3 ps, no pin over a limit), as do lvs and levels. No whole sign-off has run on
run 25, so the top is not signed off. What stays open is listed below;
signoff/pending is empty.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Output rate over a backlog | 2.0 cycles per cell at most | 2.000 at seeds 1 to 4 | testbench workload run, 7ef6f51 |
| Grant to next offer | 9 cycles at most | 8 | slice sign-off run D |
| Due key to first beat | 12 cycles at most | 9 | slice sign-off run D |
| Slice size | about 39,100 cells (planned as synthesized) | 39,135 cells and 5 SRAMs at SOURCES = 24 | slice sign-off run D |
| Top size | about 22,000 cells (planned as synthesized) | 21,970 cells on the frozen RTL, 21,368 with the reset gate | top synthesis, 866c806 and f7ed74d |
| Die area | slice 18,800 um2, top 270,000 um2 at most | slice 18,639 um2; top 267,395 um2 (run 9), 269,812 um2 with the port strip | slice sign-off run D; top floorplan of 2474917 |
| Slice utilization at the floorplan | 54% | 54.0% (57.9% routed) | make reports, slice of 0be89f0 |
| Slice setup / hold, sign-off | WNS 0 or better | +42.7 ps at SS / +8.9 ps at FF, both modes | slice sign-off runs C, D and F, 0be89f0 and c6efb4c |
| Slice DRC, LVS, IR drop (limit 1%) | clean, 1% | pass, pass, 0.37% | slice sign-off runs C and D; DRC and LVS pass again in run F |
| Slice hold buffers, SLVT | under 10% of cell area, 25% of cells | 4.66%, 10.5% | make reports, slice of 0be89f0 |
| Top router markers | none | 0 after the ECO (runs 9, 19 and 21); after routing 0 (runs 9, 19) and 20 (run 21, which the ECO routes again); 1,452 and 996 after the ECO patch (runs 15, 16) | top run 9 and its ECO, af1a93e; top runs 15 and 16, ad2466e and 24bea2a; top run 19, 2b6407d and e42e2ee; top run 21, 532502f |
| Top setup and hold, sign-off | WNS 0 or better, both modes | run 25 (`--only slack`): 36 of 36 items pass, setup +25.0 ps, hold +4.3 ps; run 21: 35 of 36 items pass, setup -16.7 ps at SS (func, 2 ends, link inputs of u_slice7), every hold item met (+4.8 ps at worst); run 9: 36 of 36, setup +9.9 ps at SS, hold +5.6 ps at FF (shift) | `--only slack,electrical` on run 25, 28c5b6a; top whole sign-off, runs 21 and 9 |
| Top slew, capacitance | Liberty and SDC limits | run 25 (`--only electrical`): 13 of 13 items pass; run 21: capacitance and port buffers pass, slew 11 pins over at SS (worst 0.42 ns against 0.32 ns); run 9: pass but the tool row on 402 slice-pin ports | `--only slack,electrical` on run 25, 28c5b6a; top whole sign-off, runs 21 and 9 |
| Top DRC | clean | pass (runs 21 and 9); not run on the layout with the corner fill | top whole sign-off, runs 21 and 9 |
| Top LVS, grid, IR drop (limit 2%) | pass, 2% | run 21: LVS fails wells (3 n-wells without a tap; passes with the final stage's corner fill, `--only lvs`), grid pass, IR drop 0.75% (VDD) and 0.86% (VSS); run 9: pass, pass, 1.84% | top whole sign-off, runs 21 and 9; `--only lvs` on run 21 filled, a783d80 |
| Insertion across both levels, SS | 595 ps at most | run 21: 574.2 ps on the flow's SPEF, 600.3 ps on sign-off's (over), register clock 476.5 to 539.9 ps against 714; run 9: 538.0 ps | make reports-routed and reports-signoff, top run 21; make reports-routed, top run 9 |
| Skew across both levels | 100 ps at most | run 21 on sign-off's SPEF: core_clk 73.4 ps at SS and 67.8 ps at FF, axil_clk 63.4 and 36.1 ps, both clocks together 123.8 and 129.2 ps (the report's own item, over); on the flow's: core_clk 68.8 and 51.1 ps; run 9: core_clk 53.9 and 57.4 ps | make reports-signoff and reports-routed, top run 21; make reports-routed, top run 9 |
| Flat timing, func and shift | WNS 0 or better | run 21 on sign-off's SPEF: setup -23.4 ps at SS (across u_slice7), hold at FF -5.0 ps (func, mapper_header[10]) and -18.0 ps (shift, scan_out[34]); on the flow's: setup -6.7 ps at SS, hold +0.3 ps at FF; run 9: setup +12.8 ps, hold +9.2 and +8.9 ps | make reports-signoff and reports-routed, top run 21; make reports-routed, top run 9 |
| Top hold buffers | under 10% of cell area | 7.49% (run 21), 7.22% (run 9) | make reports-routed, top runs 21 and 9 |
| Top SLVT share | 25% of cells at most | 6.8% (run 21), 13.9% (run 9) | make reports-routed, top runs 21 and 9 |
| Channels between slices | at most 12 um | 11.88 um (44 rows) | make reports-routed, top runs 9 and 21 |
| Mutants caught | 85% of all, 70% of control | slice 100% and 90%, top 90% and 95% | `--only mutants` of both levels with the bench of 9f8d4e3 |
| Line and branch coverage | as the limits set | slice 99.6% and 99.56%, top 99.8% and 99.7% | slice sign-off run D; top whole sign-off |
| Scan chains | 36 chains, every one shifts | 36 of 36 shift with the database's lengths, placed and routed | make scan-shift, baa4162; make scan-shift-routed, top runs 9 and 21 |
| Control outputs after reset, four-state | none unknown | none in three reset orders, RTL, placed and routed netlists | make reset-x, fef4c53; make reset-x-routed, top runs 9 and 21 |
| AXI4-Lite outputs low from the axil_rst_n pin | before any clock edge | power_up, six-cycle pulses in both divider phases and torn writes pass in both simulators; power_up fails on the frozen RTL | make reset-bench, f7ed74d |
| Hand-off views | built, checked, compared by sign-off | `make views` passes on top run 21 and the slice of run D, and sign-off's rebuilt item passes 4 of 4 on them; the arc comparison (`views-compare`) agrees within tolerance at 14 arcs at SS and FF; `views-consistency` passes, and fails on its bad input | make views, 532502f; top whole sign-off, run 21; 5485fca |
| Slice latency model in all eight placements | inside the model at SS and FF | run 21 passes the like-for-like check in all eight at SS and FF on both the flow's and sign-off's SPEF (model on sign-off's SPEF: SS 155.2 to 214.5 ps); run 9 failed it in all eight; model SS 154.5 to 214.6 ps, FF 97.1 to 132.1 ps | clock report, c9b6ef4; make reports-routed and reports-signoff, top run 21 |

Runs 4 to 8 of the top and its ECO are described in *Top clock tree,
routing, ECO and first whole sign-off*, and run 9, its ECOs and the whole
sign-off of both levels in *Top hold and clock closing, and the whole
sign-off of both levels* (runs/). Runs 10 to 13, with the port strip and the
reset gate, are in *Top port strip, slice clock stubs and the reset gate*; runs 14 to 16 in *Top routing closure at the channel mouths*; runs 18 to 20, with the ECO rounds, in *Top ECO rounds on the routed layout*; and runs 21 and 22, the flow rebuilt from synthesis with its whole sign-off and a trial of long nets on the upper layers, in *Top rebuilt from synthesis, and long nets on the upper layers*. Each run has a row in the run
table (*Run table*) and a record where it decided something.

## Open

- No whole sign-off has run on top run 25, the committed flow's result. On
  run 21 sign-off's setup missed by 16.7 ps at the link inputs of u_slice7,
  and 11 pins were over the slew limit. The cause of the setup gap: the SDC
  picks the register that port budgets count from when it is read, and the
  ECO read it before extraction (16.9 ps of the gap; the rest, 12.5 ps, is
  the two extractions). The closing rounds read the constraints again after
  each extraction, route the limit nets again on M4 to M7, buffer the nets
  within 5% of the limit and size cells to a 30 ps setup margin; on run 25
  sign-off's slack and electrical pass with `--only`. The ECO itself still
  reads the constraints before extraction and was not run again, and the
  flow's hold reads -2.4 ps at SS on run 25 where sign-off reads +4.3 ps.
  The views are still those of run 21.
- LVS on run 21 failed its wells item: three n-wells with no tap between the
  cleared slice corners in the vertical channel. The final stage now fills
  those corners; on run 21 so filled, sign-off's lvs passes (`--only lvs`), and
  with slice run F present its levels group passes (`--only levels`). The
  whole sign-off has not run on a filled layout, and DRC has not run on one.
- On sign-off's SPEF (`make reports-signoff`, run 21), exit criteria 1 and 2
  are not met: core_clk insertion reaches 600.3 ps at SS (limit 595 ps), flat
  setup at SS is -23.4 ps across u_slice7, flat hold at FF is -5.0 ps at
  mapper_header[10] (func) and -18.0 ps at scan_out[34] (shift), where
  sign-off's own hold items passed. core_clk skew is 73.4 ps at SS and
  67.8 ps at FF. Both clocks together spread 123.8 and 129.2 ps; the
  specification keeps each clock's sinks within 100 ps (section Clocks),
  which both meet (axil_clk 63.4 and 36.1 ps), so the report's item for both
  clocks together is stricter than the specification and is left as it
  fails. The slice latency model holds in all eight placements at SS and FF
  on both extractions.
- The hand-off views are of run 21; the integration notes' generated tables
  (doc/integration.rst, `make integration-tables`) are still of top run 9
  and slice run D, and release 1.0 has not been made.
- Mutants: bound_open in the offer table (slice 5) and the head_valid
  mutants in third_slot_next (slices 4 and 7) are equivalent. The first was
  proved on an excerpt of the candidate logic with sby, whose scripts are
  not in the repository. The second rests on `make formal-queues`, which
  proves by induction that a second is valid only behind a head. The slice's
  head_valid[21] and [13] mutants in second_time_next are equivalent by
  argument only (every reader of second_time is gated by second_valid, which
  is set only with a fresh time), without a proof. The register file's
  counter[25] bit 19 needs 2^19 overflow events, beyond a short run.
- The reset testbench's run cut_write fails and is listed apart
  (`make reset-bench-open`): a write that a master completes in the first
  edge after axil_rst_n falls still lands, with no response. The interface
  states this behaviour (section Resets). The simulator and Verilator
  also differ at edges shared by both clocks, because the register clock
  comes from a flop with no delay in RTL.
- The slice's whole runs E (`--record`, on the bench and configuration of
  commit 0c0418c) and F (the slice rebuilt from synthesis, commit c6efb4c)
  gave SIGNOFF PASS with the same figures as run D (runs/reports, slice
  excerpts of runs E and F).
- The SRAMs have typical timing views and no layout, so every figure through
  them is an estimate and the GDS holds them as empty cells.

Excerpts of the final reports and sign-off runs, and the clock arrival table
of the eight placements, are in runs/reports.

## Running it

The test command, which CI runs at every landing:

    make ci

It runs `signoff lock`, the design and testbench checks of both levels
(`signoff run ... --only lock,design,bench`), the mutants and coverage of
both levels, the slice's flow through placement with its scan chains, the
equivalence proofs of the placed slice and the placed top against the RTL,
`signoff run --early` on both placed levels, the floorplan and scan checks
of both levels with their failing cases, the reset testbench with its spoiled
RTL cases, and the queue order proof. The steps run in four lanes side by
side, each step with its log in build/ci-logs. The whole command took about
27 minutes on 15 cores with other runs on the machine; the top's mutants are
the longest step.

Other targets: `make bench` runs every testbench run in the simulator,
`make reset-bench` the reset testbench (also in CI, with `reset-bench-bad`),
`make formal-queues` the queue order proof, `make size-units` the cell count
by unit, `make reports-signoff` and `make reports-correlation` the flat
reports on sign-off's SPEF and their comparison with the flow's,
`make model` runs the protocol models (outside CI, about 26 minutes),
`make place-slice` and `make place-top` run each level's flow to placement,
`make gds-slice views-slice` takes the slice to GDS and writes its hand-off
views, `make gds-top` takes the top through its clock tree, routing, ECO and
final stage to a GDS with the slices merged, `make scan-shift reset-x` run
the scan shift and four-state reset simulations, `make reports` and
`make reports-routed` the clock, flat timing and cell-mix reports, and
`make picture-slice picture-top` draws the layouts. `make views` writes the
hand-off views of both levels and checks them (`views-compare` compares the
block's Liberty with flat timing at its ports), and `make integration-tables`
regenerates the tables of the integration notes from the layouts and sign-off
reports. `make signoff` rebuilds
both levels to GDS from the committed files and runs the whole sign-off of
each level, the routed reports and the two simulations.

## Tools

The project needs the `signoff` command, which is its sign-off: only its
SIGNOFF PASS verdict signs a level off. The synthesis, placement and routing,
simulation and equivalence tools, their versions and which one runs each
step are listed in tools/README.rst, the only folder that names them. The
rest is open: OpenROAD for pictures and checks, Verilator for the testbench
under sign-off, Rumur (Debian package rumur) for `make model`, SymbiYosys
with Yices for `make formal-queues`, and ImageMagick for shrinking the
pictures.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the slice (rtl/slice), the top (rtl/top) and shared wrappers (rtl/common) |
| models/ | behavioral models of the two SRAM macros |
| tb/ | the top-level testbench and its reference model |
| model/ | the protocol models |
| constraints/ | SDC of each level, both modes |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts of each level |
| tools/ | tool-specific make rules and scripts |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | the design descriptions that sign-off reads |
| doc/ | specification, interface, integration notes, review table, protocol models |
| views/ | the hand-off LEF, Liberty and slice clock latency model, generated by make views |
| runs/ | run table and run records |
| scripts/ | floorplan and scan checks, the CI step runner |
| tests/cases/ | the checks' failing inputs |

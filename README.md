# Bullace-EGM egress cell merger

Bullace-EGM is the egress cell merger of a dual-plane OTN fabric interface
chip, in ASAP7 at 850 MHz. It takes 72-byte TDM cells from eight fabric links,
four per plane, buffers each link in a hardened partition (the link slice,
placed eight times, with five SRAMs each), and plays every cell once, in
timestamp order, to the egress mapper as 256-bit beats once its playout delay
has passed. The second copy of each cell, from the other plane, is dropped.
Registers and discard counters sit behind AXI4-Lite at half the core clock.

![Routed top level: six slices in the left column, the output stage and two slices in the lower right, the notch outside the die](doc/images/egress_merger_routed.png)

The link slice is signed off: its whole sign-off passed (SIGNOFF PASS, run D
with `--record`, on the slice layout of commit 0be89f0's flow and the RTL of
the freeze). The top is routed with the slices merged into its GDS (top run 9
with the ECO of commit af1a93e). Its whole sign-off (`--record`) ended in
SIGNOFF FAIL: 26 checks passed, DRC, LVS, slack, IR and levels among them;
gatesim failed on the register interface's outputs in the first cycles of
reset from a random start state, and parasitics and electrical are open only
on the two tool rows. The top is not signed off. What stays open is listed
below and in signoff/pending. The RTL is frozen at commit 13ca6bf.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Output rate over a backlog | 2.0 cycles per cell at most | 2.000 at seeds 1 to 4 | testbench workload run, 7ef6f51 |
| Grant to next offer | 9 cycles at most | 8 | slice sign-off run D |
| Due key to first beat | 12 cycles at most | 9 | slice sign-off run D |
| Slice size | about 24,000 cells | 39,135 cells and 5 SRAMs at SOURCES = 24 (miss) | slice sign-off run D |
| Top size | about 16,000 cells | 21,978 cells (miss) | top synthesis, 866c806 |
| Slice utilization at the floorplan | 54% | 54.0% (57.9% routed) | make reports, slice of 0be89f0 |
| Slice setup / hold, sign-off | WNS 0 or better | +42.7 ps at SS / +8.9 ps at FF, both modes | slice sign-off runs C and D, 0be89f0 |
| Slice DRC, LVS, IR drop (limit 1%) | clean, 1% | pass, pass, 0.37% | slice sign-off runs C and D |
| Slice hold buffers, SLVT | under 10% of cell area, 25% of cells | 4.66%, 10.5% | make reports, slice of 0be89f0 |
| Top router markers | none | 0 after routing and after the ECO | top run 9 and its ECO, af1a93e |
| Top setup and hold, sign-off | WNS 0 or better, both modes | 36 of 36 items pass: setup +9.9 ps at SS (func), hold +5.6 ps at FF (shift) | top whole sign-off, run 9 |
| Top slew, capacitance | Liberty and SDC limits | pass but the tool row on 402 slice-pin ports | the same run |
| Top DRC | clean | pass | top whole sign-off, run 9 |
| Top LVS, grid, IR drop (limit 2%) | pass, 2% | pass, pass, 1.84% | top whole sign-off, run 9 |
| Insertion across both levels, SS | 595 ps at most | 538.0 ps at the latest sink; register clock 501.6 to 506.1 ps against 714 | make reports-routed, top run 9 |
| Skew across both levels | 100 ps at most | core_clk 53.9 ps at SS and 57.4 ps at FF; both clocks together 53.9 ps at SS and 69.3 ps at FF | make reports-routed, top run 9 |
| Flat timing, func and shift | WNS 0 or better | setup +12.8 ps at SS, hold +9.2 ps at FF (func) and +8.9 ps (shift) | make reports-routed, top run 9 |
| Top hold buffers | under 10% of cell area | 7.22% | make reports-routed, top run 9 |
| Top SLVT share | 25% of cells at most | 13.9% | make reports-routed, top run 9 |
| Channels between slices | at most 12 um | 11.88 um (44 rows) | make reports-routed, top run 9 |
| Mutants caught | 85% of all, 70% of control | slice 93.3% and 85.0%, top 90% and 90% | slice sign-off run D; top whole sign-off |
| Line and branch coverage | as the limits set | slice 99.6% and 99.56%, top 99.8% and 99.7% | slice sign-off run D; top whole sign-off |
| Scan chains | 36 chains, every one shifts | 36 of 36 shift with the database's lengths, placed and routed | make scan-shift, baa4162; make scan-shift-routed, top run 9 |
| Control outputs after reset, four-state | none unknown | none in three reset orders, RTL, placed and routed netlists | make reset-x, fef4c53; make reset-x-routed, top run 9 |

Runs 4 to 8 of the top and its ECO are described in *Top clock tree,
routing, ECO and first whole sign-off*, and run 9, its ECOs and the whole
sign-off of both levels in *Top hold and clock closing, and the whole
sign-off of both levels* (runs/). Each run has a row in the run
table (*Run table*) and a record where it decided something.

## Open

- The top's whole sign-off on run 9 failed gatesim: in 11 of its 22 runs,
  each at one random start state only (seed 2), the bench saw
  axil_rst_n_out and rvalid high at cycle 2 while both reset pins were low.
  The slave's outputs and axil_rst_n_out are gated by the register domain's
  synchronized reset, which needs a few core_clk edges after power-up; the
  interface specification (section Resets) says the reset gates them
  directly. The row stands in signoff/pending; the RTL change that it calls
  for (gating them with the reset pin as well) waits for the next layout.
- Mutants that survived the whole runs' draws have no better test yet: at the
  top the offer table's bound_open (slice 5), a counter bit of the register
  file, two source-queue head_valid bits (slices 4 and 7) and the header
  SRAM's push_second (slice 3); in the slice a key table mark, the link
  receiver's words_written, two source-queue head_valid bits and the key
  table's sweep_set. Both levels still meet their mutant limits.
- Two pending rows are sign-off limits ('tool:'): the column slices' links
  and credits sit on the slice pins at the die's edge, so sign-off sees 402
  ports without a buffer and 402 nets without parasitics. Both fail the same
  way under sign-off 1.6d. The project's check `slice_port_nets`
  (scripts/check_floorplan_top.tcl) stands in and shows that each of those
  ports meets only its slice pin.
- The flow's own extraction, which the ECO and `make reports-routed` read,
  gave the top's long clock trunk stages 4 to 13 ps less delay each at FF
  than sign-off's extraction. On run 9 a shift hold path read +34 ps in the
  flow and -3.1 ps in sign-off. The ECO's hold margins (10 ps for every end,
  45 ps on the register domain's nets, 30 ps on the scan enable's tree) stand
  for that difference, so the flat reports' hold figures are more hopeful
  than sign-off's by up to about 37 ps on such paths.
- Setup at SS is +9.9 ps in sign-off and +12.8 ps in the flat report on
  run 9, against +35.9 ps (flat) on run 6; the worst ends are the
  fabric_time input registers.
- Sizes: the slice has 39,135 cells against about 24,000 and the top 21,978
  against about 16,000 (*Bullace-EGM specification*, section Size).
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
`signoff run --early` on both placed levels, and the floorplan and scan checks
of both levels with their failing cases. The steps run in four lanes side by
side, each step with its log in build/ci-logs. The whole command took about
27 minutes on 15 cores with other runs on the machine; the top's mutants are
the longest step.

Other targets: `make bench` runs every testbench run in the simulator,
`make model` runs the protocol models (outside CI, about 26 minutes),
`make place-slice` and `make place-top` run each level's flow to placement,
`make gds-slice views-slice` takes the slice to GDS and writes its hand-off
views, `make gds-top` takes the top through its clock tree, routing, ECO and
final stage to a GDS with the slices merged, `make scan-shift reset-x` run
the scan shift and four-state reset simulations, `make reports` and
`make reports-routed` the clock, flat timing and cell-mix reports, and
`make picture-slice picture-top` draws the layouts. `make signoff` rebuilds
both levels to GDS from the committed files and runs the whole sign-off of
each level, the routed reports and the two simulations.

## Tools

The project needs the `signoff` command, which is its sign-off: only its
SIGNOFF PASS verdict signs a level off. The synthesis, placement and routing,
simulation and equivalence tools, their versions and which one runs each
step are listed in tools/README.rst, the only folder that names them. The
rest is open: OpenROAD for pictures and checks, Verilator for the testbench
under sign-off, Rumur (Debian package rumur) for `make model`, and
ImageMagick for shrinking the pictures.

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
| doc/ | specification, interface, review table, protocol models |
| runs/ | run table and run records |
| scripts/ | floorplan and scan checks, the CI step runner |
| tests/cases/ | the checks' failing inputs |

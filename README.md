# Bullace-EGM egress cell merger

Bullace-EGM is the egress cell merger of a dual-plane OTN fabric interface
chip, in ASAP7 at 850 MHz. It takes 72-byte TDM cells from eight fabric links,
four per plane, buffers each link in a hardened partition (the link slice,
placed eight times, with five SRAMs each), and plays every cell once, in
timestamp order, to the egress mapper as 256-bit beats once its playout delay
has passed. The second copy of each cell, from the other plane, is dropped.
Registers and discard counters sit behind AXI4-Lite at half the core clock.

![Routed top level: six slices in the left column, the output stage and two slices in the lower right, the notch outside the die](doc/images/egress_merger_routed.png)

The link slice is signed off: its whole sign-off passed (SIGNOFF PASS, run C
with `--record`, on the layout of commit 0be89f0). The top is routed with the
slices merged into its GDS, and its whole sign-off has been run once, on the
layout before its ECO; it is not signed off. What stays open is listed below
and in signoff/pending. The RTL is frozen at commit 13ca6bf.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Output rate over a backlog | 2.0 cycles per cell at most | 2.000 at seeds 1 to 4 | testbench workload run, 7ef6f51 |
| Grant to next offer | 9 cycles at most | 8 | slice sign-off run C |
| Due key to first beat | 12 cycles at most | 9 | slice sign-off run C |
| Slice size | about 24,000 cells | 39,135 cells and 5 SRAMs at SOURCES = 24 (miss) | slice sign-off run C |
| Top size | about 16,000 cells | 21,978 cells (miss) | top synthesis, 866c806 |
| Slice utilization at the floorplan | 54% | 54.0% (57.9% routed) | make reports, slice of 0be89f0 |
| Slice setup / hold, sign-off | WNS 0 or better | +42.7 ps at SS / +8.9 ps at FF, both modes | slice sign-off run C, 0be89f0 |
| Slice DRC, LVS, IR drop (limit 1%) | clean, 1% | pass, pass, 0.37% | slice sign-off run C |
| Slice hold buffers, SLVT | under 10% of cell area, 25% of cells | 4.66%, 10.5% | make reports, slice of 0be89f0 |
| Top router markers | none | 0 after routing and after the ECO | top run 6 and its ECO, 5eae2e6 |
| Top setup and hold, sign-off | WNS 0 or better, both modes | all 36 slack items pass at SS, TT and FF | `--only slack,...` on the final layout, 0a73935 |
| Top slew, capacitance | Liberty and SDC limits | pass | the same run |
| Top DRC | clean | pass | top whole sign-off, run 6 |
| Top LVS, grid | pass | pass, pass | top whole sign-off, run 6 |
| Insertion across both levels, SS | 595 ps at most | 541.3 ps at the latest sink | make reports-routed, final layout |
| Skew across both levels | 100 ps at most | core_clk 56.8 ps at SS and 68.2 ps at FF; both clocks together 86.6 ps at SS and 107.6 ps at FF (miss) | make reports-routed, final layout |
| Flat timing, func and shift | WNS 0 or better | setup +35.9 ps at SS, hold +5.2 ps at FF (func) and +5.7 ps (shift) | make reports-routed, final layout |
| Top hold buffers | under 10% of cell area | 10.76% (miss) | make reports-routed, final layout |
| Top SLVT share | 25% of cells at most | 9.5% | make reports-routed, final layout |
| Channels between slices | at most 12 um | 11.88 um (44 rows) | make reports-routed, final layout |
| Mutants caught | 85% of all, 70% of control | slice 93.3% and 85.0%, top 90% and 90% | slice sign-off run C; top --only mutants, f9fb439 |
| Line and branch coverage | as the limits set | slice 99.6% and 99.5%, top 99.8% and 99.7% | slice sign-off run C; top --only coverage, f9fb439 |
| Scan chains | 36 chains, every one shifts | 36 of 36 shift with the database's lengths | make scan-shift on the placed levels, baa4162 |
| Control outputs after reset, four-state | none unknown | none in three reset orders, RTL and placed netlist | make reset-x, fef4c53 |

Runs 4 to 8 of the top and its ECO are described in *Top clock tree,
routing, ECO and first whole sign-off* (runs/). Each run has a row in the run
table (*Run table*) and a record where it decided something.

## Open

- The top's whole sign-off has run once, on run 6 before its ECO. DRC, LVS,
  grid, routing, clocks, bench, coverage and mutants passed there, but the
  gate-level netlist could not be read (a net and a gate shared a name), so
  equiv, rtl, structure, crossings, power, ir and gatesim ended in errors, and
  parasitics, electrical and slack failed. The final stage and the ECO answer
  those failures (the final layout passes slack and routing, and electrical
  and parasitics but for the two tool rows), but the whole run has not been
  repeated on the final layout.
- levels fails until the slice has a whole run of its own on the frozen RTL:
  run C predates the slice assertions' change in 13ca6bf, which touches no
  synthesized logic. record has no row for the top yet.
- Two pending rows are sign-off limits ('tool:'): the column slices' links
  and credits sit on the slice pins at the die's edge, so sign-off sees 402
  ports without a buffer and 402 nets without parasitics. The project's check
  `slice_port_nets` (scripts/check_floorplan_top.tcl) stands in and shows
  that each of those ports meets only its slice pin.
- Hold buffers at the top are 10.76% of its cell area, over the 10% limit,
  and both clocks together spread 107.6 ps at FF, over 100 ps: the register
  domain's divider path runs ahead of the core registers at FF because the
  tree is balanced at SS. Freeing the HB delay cells halved a trial hold
  repair and is the next step, with a divider feed balanced across corners.
- The scan shift and four-state reset simulations ran on the placed
  netlists, not yet on the routed ones (`make scan-shift-routed
  reset-x-routed`).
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

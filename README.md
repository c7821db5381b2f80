# Bullace-EGM egress cell merger

Bullace-EGM is the egress cell merger of a dual-plane OTN fabric interface
chip, in ASAP7 at 850 MHz. It takes 72-byte TDM cells from eight fabric links,
four per plane, buffers each link in a hardened partition (the link slice,
placed eight times, with five SRAMs each), and plays every cell once, in
timestamp order, to the egress mapper as 256-bit beats once its playout delay
has passed. The second copy of each cell, from the other plane, is dropped.
Registers and discard counters sit behind AXI4-Lite at half the core clock.

![Placed top level: six slices in the left column, the output stage and two slices in the lower right, the notch blocked](doc/images/egress_merger_placed.png)

The design is not signed off. The link slice is routed to GDS and has been
through one whole sign-off run, which passed every check but the gate-level
runs and the record; the gate-level runs have since passed on the same
layout, and the record needs a recorded run. The top is placed on the
planned floorplan; its clock tree and routing are in progress and have not
been through sign-off. RTL freeze has not been declared.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, placed setup WNS at SS, func, ideal clocks | 1176 ps, WNS -59 ps or better | slice +84.1 ps, top +113.9 ps | slice placement, 7ef6f51; top placement, 08c7a85 |
| Placed hold WNS at SS, ideal clocks | 0 | slice -9.2 ps, top -9.15 ps (link inputs) | as above; hold repair follows the clock tree |
| Output rate over a backlog | 2.0 cycles per cell at most | 2.000 at seeds 1 to 4 | testbench workload run, 7ef6f51 |
| Grant to next offer | 9 cycles at most | 8 | testbench latency run, 14c88dd |
| Due key to first beat | 12 cycles at most | 9 | testbench latency run, b297f26 |
| Slice size | about 24,000 cells | 39,140 cells and 5 SRAMs at SOURCES = 24 (miss) | slice synthesis, 7ef6f51 |
| Top size | about 16,000 cells | 20,693 cells | top synthesis, 08c7a85 |
| Slice utilization at the floorplan | 54% | 54.0% (56% placed) | slice placement, 7ef6f51 |
| SLVT share | 25% of cells at most | slice 9.1%, top 11% | placement runs above |
| Channels between slices | at most 12 um | 11.88 um (44 rows) | top floorplan, 08c7a85 |
| Top global route | no overflow | 993 gcell edges over (miss) | trial global route, 7ae27ab |
| Slice routed setup / hold, sign-off extraction | WNS 0 or better | +42.9 ps at SS / +8.6 ps at FF, both modes | slice sign-off run B, bb9840a |
| Slice DRC, LVS, IR drop (limit 1%) | clean, 1% | DRC and LVS pass, 0.37% | slice sign-off run B, bb9840a |
| Slice insertion and skew | 595 ps, 100 ps across both levels | 172.8 to 232.5 ps at SS, 27 ps skew in the slice | slice sign-off run B, bb9840a; the top's share not yet built |
| Slice hold buffers, SLVT | under 10% of cell area, 25% of cells | 4.4%, 10.6% | slice sign-off run B, bb9840a |
| Mutants caught | 85% of all, 70% of control | pass at both levels | signoff --only mutants, e95d4aa |
| Scan chains | 36 chains, every one shifts | 36 of 36 shift with the database's lengths | make scan-shift on the placed levels, baa4162 |
| Control outputs after reset, four-state | none unknown | none in three reset orders, RTL and placed netlist | make reset-x, fef4c53 |
| Top clock tree, routing, GDS, flat timing, top sign-off | see the specification | not yet done | |

Each run has a row in the run table (*Run table*, runs/) and a record where
it decided something. Open items stand in signoff/pending.

## Open

- The top's clock tree, routing, GDS with the slices merged, and its whole
  sign-off. A first detailed route left shorts that stopped extraction.
- Flat timing across both levels, the insertion and skew report and the clock
  arrival table of the eight placements need the routed top
  (`make reports`). The scripts are in; on the routed slice with the placed
  top they show the AXI4-Lite outputs 243 ps short, which the restart
  multicycle (commit 8b17c2f) answers, and no path across a slice boundary
  missing.
- The slice's sign-off record: a whole run with `--record` is still to be
  made.
- Sizes: the slice has 39,140 cells against about 24,000 and the top 21,904
  against about 16,000 (*Bullace-EGM specification*, section Size).
- The floorplan regroups the two gates of each return OR bit; that netlist
  edit is not equivalence-checked. Junction modules in the RTL would make it
  unneeded.
- Coverage in CI and RTL freeze, and `make signoff`.
- The SRAMs have typical timing views and no layout, so every figure through
  them is an estimate and the GDS holds them as empty cells.

## Running it

The test command, which CI runs at every landing:

    make ci

It runs `signoff lock`, the design and testbench checks of both levels
(`signoff run ... --only lock,design,bench`), the mutants of both levels
(`--only mutants`), the slice's flow through placement with its scan chains,
the equivalence proof of the placed slice against the RTL, `signoff run
--early` on both placed levels, and the floorplan and scan checks of both
levels together with their failing cases. The mutants take about 7 minutes
at the slice and up to 19 at the top, so the whole command takes about half
an hour on 15 cores, over the 20 minutes aimed at. Coverage joins it at RTL
freeze; it passes at the slice today (`--only coverage`, 6 minutes).

Other targets: `make bench` runs every testbench run in the simulator,
`make model` runs the protocol models (outside CI, about 26 minutes),
`make place-slice` and `make place-top` run each level's flow to placement,
`make gds-slice views-slice` takes the slice to GDS and writes its hand-off
views, `make scan-shift reset-x` run the scan shift and four-state reset
simulations, `make reports` the clock, flat timing and cell-mix reports, and
`make picture-slice picture-top` draws the layouts. `make signoff`, which
would rebuild both levels to GDS and run the whole sign-off, is not written
yet, because the top is not routed.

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
| flow/ | floorplan, power grid, scan and placement scripts of each level |
| tools/ | tool-specific make rules and scripts |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | the design descriptions that sign-off reads |
| doc/ | specification, interface, review table, protocol models |
| runs/ | run table and run records |
| scripts/ | floorplan and scan checks, the CI step runner |
| tests/cases/ | the checks' failing inputs |

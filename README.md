# Bullace-EGM egress cell merger

Bullace-EGM is the egress cell merger of a dual-plane OTN fabric interface
chip, in ASAP7 at 850 MHz. It takes 72-byte TDM cells from eight fabric links,
four per plane, buffers each link in a hardened partition (the link slice,
placed eight times, with five SRAMs each), and plays every cell once, in
timestamp order, to the egress mapper as 256-bit beats once its playout delay
has passed. The second copy of each cell, from the other plane, is dropped.
Registers and discard counters sit behind AXI4-Lite at half the core clock.

![Placed top level: six slices in the left column, the output stage and two slices in the lower right, the notch blocked](doc/images/egress_merger_placed.png)

The design is not signed off. Both levels are synthesized, scanned and
placed on the planned floorplan. Clock trees, routing, GDS and the full
sign-off runs are the next stage.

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
| Insertion, skew, IR drop, hold at FF, DRC, LVS | see the specification | not yet run | |

Each run has a row in the run table (*Run table*, runs/) and a record where
it decided something. Open items stand in signoff/pending.

## Running it

The test command, which CI runs at every landing:

    make ci

It runs `signoff lock`, the design and testbench checks of both levels
(`signoff run ... --only lock,design,bench`), the slice's flow through
placement with its scan chains, the equivalence proof of the placed slice
against the RTL, `signoff run --early` on both placed levels, and the
floorplan and scan checks of both levels together with their failing cases.
It takes about 7 minutes on 15 cores.

Other targets: `make bench` runs every testbench run in the simulator,
`make model` runs the protocol models (outside CI, about 13 minutes),
`make place-slice` and `make place-top` run each level's flow to placement,
and `make picture-slice picture-top` draws the layouts.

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

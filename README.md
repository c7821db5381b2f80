# Bullace-EGM egress cell merger

Bullace-EGM is the egress cell merger of a dual-plane OTN fabric interface
chip, in ASAP7 at 850 MHz. It takes 72-byte TDM cells from eight fabric links,
four per plane, buffers each link in a hardened partition (the link slice,
placed eight times, with five SRAMs each), and plays every cell once, in
timestamp order, to the egress mapper as 256-bit beats once its playout delay
has passed. The second copy of each cell, from the other plane, is dropped.
Registers and discard counters sit behind AXI4-Lite at half the core clock.

![Routed top level, run 32 (the delivered top, the write response ECO on run 28's layout): six slices in the left column, the output stage and two slices in the lower right, the notch outside the die](doc/images/egress_merger_routed.png)

## Status

Neither level is signed off, and release 1.0 is not declared.

- **Output rate over a backlog, a fault of the design.** Three consecutive
  keys in one slice stop plays from every slice: once a slice's two offers
  and its exact bound are granted, its stand-in is the granted bound, the
  lowest candidate, so nothing plays until the first of the three grants
  shows in offer_count. Keys on random links play at 2.22 to 2.31 cycles
  per cell against the requirements' one cell every two cycles (order run,
  seeds 1 to 6). At full link rate this means that a backlog left by a
  mapper stall drains at a small fraction of the rate that one cell every
  two cycles gives, so cells play long after they are due: after a
  700-cycle stall with all eight links at full rate, 228 to 278 due cells
  still wait 12,000 cycles later, where one cell every two cycles would have
  drained them in about 5,800 (run record *Output rate over a backlog: a
  fourth key from each slice (trial)*). No mend fits the locked outlines:
  a fourth key from each slice gave 2.09 to 2.13 and a slice of 20,372 um2
  against 18,800 (same record, review rows Y1 to Y7). The testbench's order
  run fails on it, a listed miss in signoff/pending, and sign-off therefore
  leaves bench, coverage, mutants and gatesim open at both levels.
- **Top: an ECO of the frozen top.** The delivered top is top run 32. The
  frozen top is top run 28's RTL (rtl/) and flow, which `make gds-top`
  rebuilds; run 32's rebuild gave run 28's figures at every round. The
  write response change (bvalid one register cycle after the write fires,
  so that every select from the edge at which the master first sees bvalid
  uses the new PLAYOUT_DELAY and CONTROL) is the ECO: eco/write_response.patch
  on a copy of the RTL, and flow/top/eco_function.tcl on the frozen final
  database, which adds the scanned flop response_due and six gates beside
  bvalid_q, moves, resizes and removes no cell, and routes the 18 nets whose
  pins changed again with no router violation (sign-off counts 58 nets whose
  wires changed) (`make gds-eco`). Its netlist is proved equal to the
  patched RTL (`make equiv-eco`, and sign-off's equivalence). The registers
  run of the testbench, which sweeps the write against a cell arriving,
  fails on the frozen RTL (a cell played 7 cycles after the master saw
  bvalid for the new delay) and passes on the patched RTL and the ECO's
  netlist. The ECO has its own sign-off configuration
  (signoff/egress_merger_eco.toml: the same limits, a [frozen] table and the
  ECO's targets). `make signoff` on a clean clone of commit 9ef0e9c
  rebuilt both levels, the ECO included, with DEFs equal line for line to
  those of this build, in 97 minutes. The top's whole sign-off gives
  SIGNOFF OPEN: 26 groups pass, among them equivalence with the patched RTL,
  frozen, slack (setup +29.2 ps, hold +4.8 ps), electrical, DRC, LVS, IR
  drop (1.84%), the rebuilt views of both modes and the ECO's targets; bench,
  coverage, mutants and gatesim are open on the order run only, and levels
  on the slice's same open items (runs/reports/top_run32_signoff.txt). The
  routed reports, scan shift and four-state reset simulations that follow
  pass.
- **Slice.** The slice is unchanged. Slice run J, rebuilt from synthesis
  (and again by the clean clone's `make signoff`), equals runs G to I
  (hand-off views byte for byte). Its whole
  sign-off gives SIGNOFF OPEN: 26 groups pass, among them slack (setup
  +42.7 ps, hold +8.9 ps), electrical, DRC, LVS, equivalence, IR drop and
  the record, and bench, coverage, mutants and gatesim are open on the order
  run only (runs/reports/slice_run_j_signoff.txt). Its bench runs through the
  delivered top's RTL.

The scripts of the top's earlier layout trials of the change (top runs 29
to 31, which placed the changed netlist anew and stopped at the channel
crossings) are no longer part of the build:
runs/patches/crossing_eco_rounds.patch gives flow/top/eco.tcl and
eco_close.tcl as they run at commit 0fa8d0f, beside the other trials'
patches in runs/patches.

## Targets and results

Top figures are from top run 32, the delivered top (run 28's layout rebuilt
with the write response ECO), through `make signoff` on a clean clone of
commit 9ef0e9c; the slice's are from slice run J.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Output rate over a backlog | 2.0 cycles per cell at most | 2.000 at seeds 1 to 4 with keys over the links in turn; 2.22 to 2.31 at seeds 1 to 6 with keys on random links (a miss) | testbench workload run, 7ef6f51; order run, a92ee91 |
| Grant to next offer | 9 cycles at most | 8 | slice run J, top run 32 |
| Due key to first beat | 12 cycles at most | 9 | slice run J, top run 32 |
| Write response | a write in effect by the edge at which the master first sees bvalid | registers run passes on the patched RTL and on the ECO's netlist (sign-off's gatesim, four start states); fails on the frozen RTL | top run 32 |
| Slice size | about 39,100 cells (planned as synthesized) | 39,135 cells and 5 SRAMs at SOURCES = 24 | slice run J |
| Top size | about 22,000 cells (planned as synthesized) | 21,369 cells on the patched RTL, 21,368 on the frozen one | top run 32 |
| Die area | slice 18,800 um2, top 270,000 um2 at most | slice 18,639 um2; top 269,814 um2 with the port strip | slice run J; top run 32 |
| Slice utilization at the floorplan | 54% | 54.0% (57.9% routed) | make reports, slice of 0be89f0 |
| Slice setup / hold, sign-off | WNS 0 or better | +42.7 ps at SS / +8.9 ps at FF, both modes | slice run J |
| Slice DRC, LVS, IR drop (limit 1%) | clean, 1% | pass, pass, 0.37% | slice run J |
| Slice hold buffers, SLVT | under 10% of cell area, 25% of cells | 4.66%, 10.5% | make reports-routed, slice run J |
| ECO | the change's cells alone, no frozen cell moved (the ECO's own targets) | 7 cells added; none moved, resized or removed; 58 nets routed again; frozen ports, pins, outline, placement and clock tree pass | top run 32 |
| Top router markers | none | 0 after every round from the layout flow's ECO on, and after the functional ECO | top run 32 |
| Top setup and hold, sign-off | WNS 0 or better, both modes | 36 of 36 items pass, setup +29.2 ps at SS, hold +4.8 ps | top run 32 |
| Top slew, capacitance | Liberty and SDC limits | 13 of 13 items pass | top run 32 |
| Top DRC | clean | pass, 0 violations on the 555 windows the deck ran | top run 32 |
| Top LVS, grid, IR drop (limit 2%) | pass, 2% | pass, pass, 1.84% | top run 32 |
| Block power, workload at TT | none set | 300.2 mW: 282.3 mW in the eight slices (35.29 mW each, their own run), 17.9 mW in the top's cells | top run 32 |
| Insertion across both levels, SS | 595 ps at most | 591.9 ps on sign-off's SPEF, 566.9 ps on the flow's; register clock 518.5 to 582.1 ps against 714 | make reports-signoff and reports-routed, top run 32 |
| Skew across both levels | 100 ps at most | core_clk 71.5 ps at SS and 63.9 ps at FF, axil_clk 63.6 and 36.6 ps, both clocks together 73.4 and 97.3 ps in func and 76.2 and 91.9 ps in shift | make reports-signoff and make integration-tables, top run 32 |
| Flat timing, func and shift | WNS 0 or better | on sign-off's SPEF: setup +16.0 ps at SS, hold +18.1 ps at SS and +3.6 ps at FF in both modes; on the flow's: setup +4.0 ps, hold +10.3 ps at SS and +9.2 ps at FF | make reports-signoff and reports-routed, top run 32 |
| Top hold buffers | under 10% of cell area | 8.15% | make reports-routed, top run 32 |
| Top SLVT share | 25% of cells at most | 6.8% | make reports-routed, top run 32 |
| Channels between slices | at most 12 um | 11.88 um (44 rows) | make reports-routed, top run 32 |
| Mutants caught | 85% of all, 70% of control | not judged, since the order run fails | slice run J, top run 32 |
| Line and branch coverage | as the limits set | not judged, since the order run fails | slice run J, top run 32 |
| Scan chains | 36 chains, every one shifts | 36 of 36 shift with the database's lengths, placed and routed | make scan-shift, baa4162; make scan-shift-routed, top run 32 |
| Control outputs after reset, four-state | none unknown | none in three reset orders, RTL, placed and routed netlists | make reset-x, fef4c53; make reset-x-routed, top run 32 |
| AXI4-Lite outputs low from the axil_rst_n pin | before any clock edge | power_up, six-cycle pulses in both divider phases and torn writes pass in both simulators | make reset-bench, 9ef0e9c |
| Hand-off views | built, checked, compared by sign-off, in func and in shift | both levels, both modes; sign-off's rebuilt item passes 8 of 8 at the slice and 7 of 7 at the top | slice run J, top run 32 |
| Slice latency model in all eight placements | inside the model at SS and FF | passes the like-for-like check in all eight at SS and FF on both the flow's and sign-off's SPEF; model SS 154.5 to 214.6 ps, FF 97.1 to 132.1 ps | make reports-routed and reports-signoff, top run 32 |

Each run has a row in the run table (*Run table*, runs/) and a record where
it decided something.

## Open

- Output rate over a backlog (signoff/pending), as in Status. The order run
  fails on it, with sign-off's bench, coverage, mutants and gatesim at both
  levels, the top's levels check, and exit criterion 1 (integration notes),
  which asks for the slice's sign-off.
- In RTL simulation the divided register clock rises after the core flops
  have updated, so in one divider phase a write accepted at the last edge
  before the readies fall reaches its register with no cycle to spare
  before the register reset (review row Y4). The testbench does not see it.
- On runs 28 and 32, the window of both clocks at FF on sign-off's extraction is
  97.3 ps, 2.7 ps inside the limit, and the register domain's path into the
  register file carries seven hold delay cells that the layout flow's ECO
  round added while the register domain was early (run record *Register clock window*, review rows
  X1 to X3).
- The layout flow's first ECO round (flow/top/eco.tcl) reads the
  constraints before extraction, and its margins were set on run 9's
  correlation; on run 28 every class's worst end is positive on
  sign-off's extraction (largest loss 29.4 ps out of the register domain
  against a 45 ps margin, 15.0 ps from scan_en against 25 ps).
- The routing stage of the frozen top does not repeat itself: on run 32 its
  detailed route left 20 violations where run 28's left none, as on run 21.
  The ECO round routes every net again, and every later figure of run 32
  equals run 28's.
- The flat-budget round pads 360 output port nets to a 60 ps hold
  requirement measured on run 25; on runs 28 and 32 it added 587 delay cells.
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
- The SRAMs have typical timing views and no layout, so every figure through
  them is an estimate and the GDS holds them as empty cells.

Excerpts of the final reports and sign-off runs, and the clock arrival table
of the eight placements, are in runs/reports.

## Running it

The test command, which CI runs at every landing:

    make ci

It runs `signoff lock`, the design and testbench checks of both levels
(`signoff run ... --only lock,design,bench`) and their mutants and coverage,
all on the delivered RTL (rtl/ with the ECO's patch, the top's under the
ECO's configuration), the slice's flow through placement with its scan
chains, the equivalence proofs of the placed slice and the placed frozen top
against their RTL,
`signoff run --early` on both placed levels, the floorplan and scan checks
of both levels with their failing cases, the reset testbench with its spoiled
RTL cases, and the queue order proof. The steps run in four lanes side by
side, each step with its log in build/ci-logs. The whole command took 14
minutes on 15 cores with another run on the machine (clean clone of commit
9ef0e9c).

Other targets: `make bench` runs every testbench run in the simulator,
`make reset-bench` the reset testbench (also in CI, with `reset-bench-bad`),
`make formal-queues` the queue order proof, `make size-units` the cell count
by unit, `make reports-signoff` and `make reports-correlation` the flat
reports on sign-off's SPEF and their comparison with the flow's,
`make model` runs the protocol models (outside CI, about 26 minutes),
`make place-slice` and `make place-top` run each level's flow to placement,
`make gds-slice views-slice` takes the slice to GDS and writes its hand-off
views, `make gds-top` takes the frozen top through its clock tree, routing,
ECO, closing rounds, the flat-budget round, the register clock's round and
final stage to a GDS with the slices merged, `make gds-eco` makes the
delivered top from it (the write response ECO, eco/ and
flow/top/eco_function.tcl), `make equiv-eco` proves the ECO's netlist equal
to the patched RTL, `make eco-function-bad` is the ECO's failing case,
`make scan-shift reset-x` run
the scan shift and four-state reset simulations, `make reports` and
`make reports-routed` the clock, flat timing and cell-mix reports, and
`make picture-slice picture-top` draws the layouts. `make views` writes the
hand-off views of both levels and checks them (`views-compare` compares the
block's Liberty with flat timing at its ports), and `make integration-tables`
regenerates the tables of the integration notes from the layouts and sign-off
reports. `make signoff` rebuilds
both levels to GDS from the committed files, the top's ECO included, and
runs the whole sign-off of the slice and of the delivered top, the slice's
beside the top's layout, then the routed reports and the two simulations; `SIGNOFF_FLAGS=--release` gives both sign-offs the
release bars. `make eco-top-bad` is the failing case of the register clock's
round.

## Tools

The project needs the `signoff` command, which is its sign-off: only its
SIGNOFF PASS verdict signs a level off. The synthesis, placement and routing,
simulation and equivalence tools, their versions and which one runs each
step are listed in tools/README.rst, the only folder that names them. The
rest is open: OpenROAD for pictures and checks, Verilator for the testbench
under sign-off, Rumur (Debian package rumur) for `make model`, SymbiYosys
with Yices for `make formal-queues`, GNU patch (Debian package patch) for
the ECO's copy of the RTL, and ImageMagick for shrinking the pictures.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the slice (rtl/slice), the frozen top (rtl/top) and shared wrappers (rtl/common) |
| eco/ | the change after freeze: the write response, as a patch that make applies to a copy of rtl/ |
| models/ | behavioral models of the two SRAM macros |
| tb/ | the top-level testbench and its reference model |
| model/ | the protocol models |
| constraints/ | SDC of each level, both modes |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts of each level, and the top's functional ECO |
| tools/ | tool-specific make rules and scripts |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | the design descriptions that sign-off reads |
| doc/ | specification, interface, integration notes, review table, protocol models |
| views/ | the hand-off LEF, Liberty and slice clock latency model, generated by make views |
| runs/ | run table, run records, sign-off excerpts and the patches of trials that the flow does not take |
| scripts/ | floorplan and scan checks, the CI step runner |
| tests/cases/ | the checks' failing inputs |

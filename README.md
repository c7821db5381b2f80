# Bullace-EGM egress cell merger

Bullace-EGM is the egress cell merger of a dual-plane OTN fabric interface
chip, in ASAP7 at 850 MHz. It takes 72-byte TDM cells from eight fabric links,
four per plane, buffers each link in a hardened partition (the link slice,
placed eight times, with five SRAMs each), and plays every cell once, in
timestamp order, to the egress mapper as 256-bit beats once its playout delay
has passed. The second copy of each cell, from the other plane, is dropped.
Registers and discard counters sit behind AXI4-Lite at half the core clock.

![Routed top level, run 28 (RTL before the write response change): six slices in the left column, the output stage and two slices in the lower right, the notch outside the die](doc/images/egress_merger_routed.png)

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
- **Slice.** The write response change left the slice's RTL as it was.
  Slice run I, built from the committed flow, equals runs G and H (hand-off views byte for
  byte). Its whole sign-off gives SIGNOFF OPEN: 26 groups pass, among them
  slack (setup +42.7 ps, hold +8.9 ps), electrical, DRC, LVS, equivalence,
  IR drop (0.37%) and the record, and bench, coverage, mutants and gatesim
  are open on the order run only (runs/reports/slice_run_i_signoff.txt).
- **Top.** There is no top layout of the current RTL. The write response
  change (bvalid one register cycle after the write fires) changed the
  top's gates, and the flow on it stops in the buffer round (eco4) of
  `make gds-top`, so `make signoff` stops there too. Every change after the
  routing stage where the vertical channel crosses the channels above
  u_slice4 and u_slice5 leaves router violations or closes with detours:
  the committed flow reaches the closing round at -14.3 ps setup with 9
  pins over a limit, and a probe to sign-off from there read -52.8 ps and
  13 slew misses (run record *Top runs 30 and 31: the channel crossings*).
  The top's committed netlist, GDS, func views and last whole sign-off are
  those of top run 28, on the RTL before the change (commit 0371d85), where
  it gave SIGNOFF PASS (excerpt runs/reports/top_run28_signoff.txt). That
  layout still lets a select use the old PLAYOUT_DELAY after the master has
  seen bvalid. The top's shift-mode views are listed for sign-off's rebuilt
  check but are not in views/, so that check cannot pass, and a chip cannot
  yet time shift mode at the top with the delivered views.

The RTL, testbench and views carry three mends that the top's layout does
not yet have: the write response above (registers run of the testbench),
the offer table's order assertions, which take overdue keys in any order
(full_hold run), and shift-mode Liberty views at both levels (integration
notes, table of views), which the top's sign-off reads for the slices in
both modes.

## Targets and results

Top figures are from top run 28, on the RTL before the write response
change; the slice's are from the current slice.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Output rate over a backlog | 2.0 cycles per cell at most | 2.000 at seeds 1 to 4 with keys over the links in turn; 2.22 to 2.31 at seeds 1 to 6 with keys on random links (a miss) | testbench workload run, 7ef6f51; order run, a92ee91 |
| Grant to next offer | 9 cycles at most | 8 | slice sign-off run I |
| Due key to first beat | 12 cycles at most | 9 | slice sign-off run I |
| Slice size | about 39,100 cells (planned as synthesized) | 39,135 cells and 5 SRAMs at SOURCES = 24 | slice sign-off run I |
| Top size | about 22,000 cells (planned as synthesized) | 21,970 cells on the frozen RTL, 21,368 with the reset gate | top synthesis, 866c806 and f7ed74d; top whole sign-off run 26 |
| Die area | slice 18,800 um2, top 270,000 um2 at most | slice 18,639 um2; top 269,812 um2 with the port strip | slice sign-off run I; top floorplan of 2474917 |
| Slice utilization at the floorplan | 54% | 54.0% (57.9% routed) | make reports, slice of 0be89f0 |
| Slice setup / hold, sign-off | WNS 0 or better | +42.7 ps at SS / +8.9 ps at FF, both modes | slice sign-off run I |
| Slice DRC, LVS, IR drop (limit 1%) | clean, 1% | pass, pass, 0.37% | slice sign-off run I |
| Slice hold buffers, SLVT | under 10% of cell area, 25% of cells | 4.66%, 10.5% | make reports, slice of 0be89f0 |
| Top router markers | none | 0 after every round of run 28; the current RTL has no routed top (run 31 stops in the buffer round) | top runs 28 and 31 |
| Top setup and hold, sign-off | WNS 0 or better, both modes | 36 of 36 items pass, setup +29.2 ps at SS, hold +4.8 ps | top whole sign-off run 28, 459d8c9 |
| Top slew, capacitance | Liberty and SDC limits | 13 of 13 items pass | top whole sign-off run 28 |
| Top DRC | clean | pass, 0 violations on the 555 windows the deck ran | top whole sign-off run 28 |
| Top LVS, grid, IR drop (limit 2%) | pass, 2% | pass, pass, 1.84% | top whole sign-off run 28 |
| Block power, workload at TT | none set | 300.2 mW: 282.3 mW in the eight slices (35.29 mW each, their own run), 17.9 mW in the top's cells | top whole sign-off run 28 |
| Insertion across both levels, SS | 595 ps at most | 591.9 ps on sign-off's SPEF, 566.9 ps on the flow's; register clock 518.5 to 582.1 ps against 714 | make reports-signoff and reports-routed, top run 28 |
| Skew across both levels | 100 ps at most | core_clk 71.5 ps at SS and 63.9 ps at FF, axil_clk 63.6 and 36.6 ps, both clocks together 73.4 and 97.3 ps in func and 76.2 and 91.9 ps in shift | make reports-signoff and make integration-tables, top run 28 |
| Flat timing, func and shift | WNS 0 or better | on sign-off's SPEF: setup +16.0 ps at SS, hold +18.1 ps at SS and +3.6 ps at FF in both modes; on the flow's: setup +3.8 ps, hold +10.3 ps at SS and +9.2 ps at FF | make reports-signoff and reports-routed, top run 28 |
| Top hold buffers | under 10% of cell area | 8.15% | make reports-routed, top run 28 |
| Top SLVT share | 25% of cells at most | 6.8% | make reports-routed, top run 28 |
| Channels between slices | at most 12 um | 11.88 um (44 rows) | make reports-routed, top run 28 |
| Mutants caught | 85% of all, 70% of control | not judged on the current RTL, since the order run fails | slice sign-off run I |
| Line and branch coverage | as the limits set | not judged on the current RTL, since the order run fails | slice sign-off run I |
| Scan chains | 36 chains, every one shifts | 36 of 36 shift with the database's lengths, placed and routed | make scan-shift, baa4162; make scan-shift-routed, top run 28 |
| Control outputs after reset, four-state | none unknown | none in three reset orders, RTL, placed and routed netlists | make reset-x, fef4c53; make reset-x-routed, top run 28 |
| AXI4-Lite outputs low from the axil_rst_n pin | before any clock edge | power_up, six-cycle pulses in both divider phases and torn writes pass in both simulators | make reset-bench, f7ed74d |
| Hand-off views | built, checked, compared by sign-off, in func and in shift | slice: func and shift views, sign-off's rebuilt item passes 8 of 8; top: func views of run 28 only, no shift views | slice sign-off run I; make views, 459d8c9 |
| Slice latency model in all eight placements | inside the model at SS and FF | passes the like-for-like check in all eight at SS and FF on both the flow's and sign-off's SPEF; model SS 154.5 to 214.6 ps, FF 97.1 to 132.1 ps | clock report, c9b6ef4; make reports-routed and reports-signoff, top run 28 |

Each run has a row in the run table (*Run table*, runs/) and a record where
it decided something.

## Open

- Output rate over a backlog (signoff/pending), as in Status. The order run
  fails on it, with sign-off's bench, coverage, mutants and gatesim at both
  levels.
- Top layout of the current RTL, as in Status. The routing stage's own
  layout read +14.8 ps setup in sign-off, with hold 2 ps short at two ends,
  29 slew misses (test_mode's net the worst) and 15 unbuffered ports, but
  the ECO's edits for those, made after the routing stage or before its
  detailed route, left router violations at the crossings, and moving half of the
  quadrant's link ports to the other crossing moved the shortage there.
  The mend needs more room at the crossings, where the channels are at the
  specification's 12 um and the outline within 0.1% of its ceiling, or
  fewer wires through them: a change of the architecture. The patches of the trials are in runs/patches and
  are not part of the flow.
- In RTL simulation the divided register clock rises after the core flops
  have updated, so in one divider phase a write accepted at the last edge
  before the readies fall reaches its register with no cycle to spare
  before the register reset (review row Y4). The testbench does not see it.
- On run 28, the window of both clocks at FF on sign-off's extraction is
  97.3 ps, 2.7 ps inside the limit, and the register domain's path into the
  register file carries seven hold delay cells that the ECO added while the
  register domain was early (run record *Register clock window*, review rows
  X1 to X3).
- The ECO reads the constraints before extraction, and its margins were set
  on run 9's correlation; on run 28 every class's worst end is positive on
  sign-off's extraction (largest loss 29.4 ps out of the register domain
  against a 45 ps margin, 15.0 ps from scan_en against 25 ps).
- The flat-budget round pads 360 output port nets to a 60 ps hold
  requirement measured on run 25; on run 28 it added 587 delay cells.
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
views, `make gds-top` takes the top through its clock tree, routing, ECO, closing rounds, the flat-budget round, the register clock's round and
final stage to a GDS with the slices merged, `make scan-shift reset-x` run
the scan shift and four-state reset simulations, `make reports` and
`make reports-routed` the clock, flat timing and cell-mix reports, and
`make picture-slice picture-top` draws the layouts. `make views` writes the
hand-off views of both levels and checks them (`views-compare` compares the
block's Liberty with flat timing at its ports), and `make integration-tables`
regenerates the tables of the integration notes from the layouts and sign-off
reports. `make signoff` rebuilds
both levels to GDS from the committed files and runs the whole sign-off of
each level, the slice's beside the top's layout, then the routed reports and
the two simulations; `SIGNOFF_FLAGS=--release` gives both sign-offs the
release bars. `make eco-top-bad` is the failing case of the register clock's
round.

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

# Bullace-EGM egress cell merger

Bullace-EGM is the egress cell merger of a dual-plane OTN fabric interface
chip, in ASAP7 at 850 MHz. It takes 72-byte TDM cells from eight fabric links,
four per plane, buffers each link in a hardened partition (the link slice,
placed eight times, with five SRAMs each), and plays every cell once, in
timestamp order, to the egress mapper as 256-bit beats once its playout delay
has passed. The second copy of each cell, from the other plane, is dropped.
Registers and discard counters sit behind AXI4-Lite at half the core clock.

![Routed top level, run 28: six slices in the left column, the output stage and two slices in the lower right, the notch outside the die](doc/images/egress_merger_routed.png)

Neither level is signed off. Testing at the ports found that three
consecutive keys in one slice stop plays from every slice, so a backlog whose
keys lie on random links plays at 2.22 to 2.31 cycles per cell, against the
requirements' one cell every two cycles (run record *Output rate over a
backlog: a fourth key from each slice (trial)*). The testbench's order run
checks it and fails, a listed miss in signoff/pending. Since sign-off judges
coverage, mutants and the netlist simulations only when every run passes,
those stay open with it at both levels. A fourth key published by each slice
gave 2.09 to 2.13 in a trial and does not fit in the slice's outline. One
cell every two cycles on such traffic needs five grants outstanding at one
slice or a grant loop of six cycles, a change of the architecture and of the
slice's area ceiling (design review rows Y5 to Y7).

The same testing found three other faults, now mended in the RTL, the
testbench and the views. The AXI4-Lite write response comes one register
cycle later, so that a write governs every grant from the edge at which the
master first sees bvalid (registers run of the testbench). The offer
table's order assertions take overdue keys in any order (full_hold run).
The hand-off views have shift-mode Liberty at both levels (integration notes,
table of views), and the top's sign-off reads the slices' shift views in both
modes.

The link slice's RTL did not change. Slice run H, its layout rebuilt from the
committed flow, equals run G's: its LEF, Liberty and clock latency model came
out equal to the committed views byte for byte. Its whole sign-off gives
SIGNOFF OPEN: 26 groups pass, among them slack (setup +42.7 ps, hold +8.9 ps),
electrical, DRC, LVS, equivalence, IR drop and the record (19 of 19), and
bench, coverage, mutants and gatesim are open on the order run (excerpt
runs/reports/slice_run_h_signoff.txt).

The top has no layout of the current RTL. Top run 29 routed clean at its
routing stage, but the ECO's whole route left violations where the vertical
channel crosses the channels between the column's slices, in each of the
three forms tried, or closed only after five router calls with detours that
left the closing round 15 open nets there (run record *Top run 29: the later write response, and the
ECO's route at a channel crossing*). `make gds-top` therefore stops at the
ECO. The top's figures below, its committed views and its last whole
sign-off are those of top run 28, on the RTL before the write response change
(commit 0371d85), where both levels gave SIGNOFF PASS with `--record` and
both flat reports passed (run record *Register clock window*, excerpt
runs/reports/top_run28_signoff.txt). The top's shift views are listed for
sign-off's rebuilt check but are not yet in views/. Release 1.0 is not
declared.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Output rate over a backlog | 2.0 cycles per cell at most | 2.000 at seeds 1 to 4 with keys over the links in turn; 2.22 to 2.31 at seeds 1 to 6 with keys on random links (a miss) | testbench workload run, 7ef6f51; order run, a92ee91 |
| Grant to next offer | 9 cycles at most | 8 | slice sign-off run D |
| Due key to first beat | 12 cycles at most | 9 | slice sign-off run D |
| Slice size | about 39,100 cells (planned as synthesized) | 39,135 cells and 5 SRAMs at SOURCES = 24 | slice sign-off run D |
| Top size | about 22,000 cells (planned as synthesized) | 21,970 cells on the frozen RTL, 21,368 with the reset gate | top synthesis, 866c806 and f7ed74d; top whole sign-off run 26 |
| Die area | slice 18,800 um2, top 270,000 um2 at most | slice 18,639 um2; top 267,395 um2 (run 9), 269,812 um2 with the port strip | slice sign-off run D; top floorplan of 2474917 |
| Slice utilization at the floorplan | 54% | 54.0% (57.9% routed) | make reports, slice of 0be89f0 |
| Slice setup / hold, sign-off | WNS 0 or better | +42.7 ps at SS / +8.9 ps at FF, both modes | slice sign-off runs C, D and F, 0be89f0 and c6efb4c |
| Slice DRC, LVS, IR drop (limit 1%) | clean, 1% | pass, pass, 0.37% | slice sign-off runs C and D; DRC and LVS pass again in run F |
| Slice hold buffers, SLVT | under 10% of cell area, 25% of cells | 4.66%, 10.5% | make reports, slice of 0be89f0 |
| Top router markers | none | run 29: 0 after the routing stage, 35, 0 (five calls, then 15 open limit nets in the closing round) and 6 after the ECO; 0 after the register clock's round (run 28, both passes) and the flat-budget round (run 26, first pass) and after the closing rounds (runs 23 to 25); 0 after the ECO (runs 9, 19 and 21); after routing 0 (runs 9, 19) and 20 (run 21, which the ECO routes again) | top run 29, 7b1fad9 and ac3a02c; top runs 28 and 26, 131dcbf and 1d5eaaa; top runs 9, 19 and 21 |
| Top setup and hold, sign-off | WNS 0 or better, both modes | run 28 whole: 36 of 36 items pass, setup +29.2 ps at SS, hold +4.8 ps; run 26 whole: 36 of 36 items pass, setup +29.2 ps at SS, hold +4.4 ps at SS and +4.8 ps at FF, both modes; run 25 (`--only slack`): setup +25.0 ps, hold +4.3 ps; run 21: setup -16.7 ps at SS (link inputs of u_slice7) | top whole sign-off runs 28 and 26, 459d8c9 and c9b1981; `--only slack,electrical` on run 25; top whole sign-off run 21 |
| Top slew, capacitance | Liberty and SDC limits | runs 28 and 26 whole: 13 of 13 items pass; run 21: slew 11 pins over at SS (worst 0.42 ns against 0.32 ns) | top whole sign-off runs 28, 26 and 21 |
| Top DRC | clean | pass, 0 violations on the 555 windows the deck ran (runs 28 and 26); pass (runs 21 and 9) | top whole sign-off runs 28, 26, 21 and 9 |
| Top LVS, grid, IR drop (limit 2%) | pass, 2% | runs 28 and 26: pass, pass, 1.84%; run 21: LVS failed wells (3 n-wells without a tap, mended by the final stage's corner fill), IR drop 0.86%; run 9: pass, pass, 1.84% | top whole sign-off runs 26, 21 and 9 |
| Block power, workload at TT | none set | 300.2 mW: 282.3 mW in the eight slices (35.29 mW each, their own run), 17.9 mW in the top's cells | top whole sign-off runs 28 and 26 |
| Insertion across both levels, SS | 595 ps at most | run 28: 591.9 ps on sign-off's SPEF, 566.9 ps on the flow's, register clock 518.5 to 582.1 ps against 714; run 26: 591.9 ps, register clock 466.9 to 530.5 ps; run 25: 601.0 ps on sign-off's (over); run 21: 600.3 ps (over) | make reports-signoff and reports-routed, top runs 28, 26, 25 and 21 |
| Skew across both levels | 100 ps at most | run 28 on sign-off's SPEF: core_clk 71.5 ps at SS and 63.9 ps at FF, axil_clk 63.6 and 36.6 ps, both clocks together 73.4 and 97.3 ps in func and 76.2 and 91.9 ps in shift; run 26: core_clk 71.5 ps at SS and 63.9 ps at FF, axil_clk 63.6 and 36.6 ps; both clocks together 125.0 and 127.3 ps (over), and in shift 227.2 and 179.7 ps (over); run 21: core_clk 73.4 and 67.8 ps, both together 123.8 and 129.2 ps | make reports-signoff and make integration-tables, top runs 28, 26 and 21 |
| Flat timing, func and shift | WNS 0 or better | run 28 on sign-off's SPEF: setup +16.0 ps at SS, hold +18.1 ps at SS and +3.6 ps at FF in both modes; on the flow's: setup +3.8 ps, hold +10.3 ps at SS and +9.2 ps at FF; run 26 on sign-off's SPEF: setup +18.6 ps at SS, hold +4.3 ps at SS and +3.6 ps at FF in both modes; on the flow's: setup +27.2 ps, hold -2.3 ps at SS and -2.1 ps at FF at one end (sign-off's SPEF: +4.3 and +3.6); run 25 on sign-off's: hold -6.7 ps (func) and -16.5 ps (shift) at FF at output ports; run 21: setup -23.4 ps | make reports-signoff and reports-routed, top runs 28, 26, 25 and 21 |
| Top hold buffers | under 10% of cell area | 8.15% (run 28), 8.14% (run 26), 7.49% (run 21), 7.22% (run 9) | make reports-routed, top runs 28, 26, 21 and 9 |
| Top SLVT share | 25% of cells at most | 6.8% (runs 28, 26 and 21), 13.9% (run 9) | make reports-routed, top runs 28, 26, 21 and 9 |
| Channels between slices | at most 12 um | 11.88 um (44 rows) | make reports-routed, top runs 9, 21, 26 and 28 |
| Mutants caught | 85% of all, 70% of control | not judged on the current RTL, since the order run fails; slice 100% and 90%, top 90% and 95% before it | slice sign-off run H; slice sign-off run F; top whole sign-off runs 28 and 26 |
| Line and branch coverage | as the limits set | not judged on the current RTL, since the order run fails; slice 99.6% and 99.56%, top 99.78% and 99.73% before it | slice sign-off run H; slice sign-off run F; top whole sign-off runs 28 and 26 |
| Scan chains | 36 chains, every one shifts | 36 of 36 shift with the database's lengths, placed and routed | make scan-shift, baa4162; make scan-shift-routed, top runs 9, 21, 26, 27 and 28 |
| Control outputs after reset, four-state | none unknown | none in three reset orders, RTL, placed and routed netlists | make reset-x, fef4c53; make reset-x-routed, top runs 9, 21, 26, 27 and 28 |
| AXI4-Lite outputs low from the axil_rst_n pin | before any clock edge | power_up, six-cycle pulses in both divider phases and torn writes pass in both simulators; power_up fails on the frozen RTL | make reset-bench, f7ed74d |
| Hand-off views | built, checked, compared by sign-off, in func and in shift | slice: func and shift views from slice run H, sign-off's rebuilt item passes 8 of 8; top: func views of run 28 (`make views` passed, rebuilt 4 of 4 then), shift views not built, since the current RTL has no top layout; `views-compare` agreed within tolerance at 14 arcs at SS and FF on run 28; `views-consistency` passes, and fails on its bad input | slice sign-off run H, 31c8190; make views, 459d8c9; top whole sign-off run 28; 5485fca |
| Slice latency model in all eight placements | inside the model at SS and FF | runs 28 and 26 pass the like-for-like check in all eight at SS and FF on both the flow's and sign-off's SPEF; model SS 154.5 to 214.6 ps, FF 97.1 to 132.1 ps (on sign-off's slice SPEF: SS 155.2 to 214.5, FF 97.1 to 132.7) | clock report, c9b6ef4; make reports-routed and reports-signoff, top runs 28 and 26 |

Runs 4 to 8 of the top and its ECO are described in *Top clock tree,
routing, ECO and first whole sign-off*, and run 9, its ECOs and the whole
sign-off of both levels in *Top hold and clock closing, and the whole
sign-off of both levels* (runs/). Runs 10 to 13, with the port strip and the
reset gate, are in *Top port strip, slice clock stubs and the reset gate*; runs 14 to 16 in *Top routing closure at the channel mouths*; runs 18 to 20, with the ECO rounds, in *Top ECO rounds on the routed layout*; runs 21 and 22, the flow rebuilt from synthesis with its whole sign-off and a trial of long nets on the upper layers, in *Top rebuilt from synthesis, and long nets on the upper layers*; runs 23 to 25 in *Top closing rounds after the ECO*; runs 25 and 26, the flat budgets and the whole sign-off, in *Top flat budgets and the whole sign-off*; run 27, the clean-clone rebuild with the release bars, in *Clean-clone rebuild and sign-off with the release bars*; and run 28, the register clock's round, in *Register clock window*. Each run has a row in the run
table (*Run table*) and a record where it decided something.

## Open

- Output rate over a backlog (signoff/pending): keys on random links play at
  2.22 to 2.31 cycles per cell, because three consecutive keys in one slice
  stop plays for three or four cycles. The order run fails on it, and with
  it sign-off's bench, coverage, mutants and gatesim stay open at both
  levels. A fourth key from each slice fits neither the slice's outline nor
  the rate (2.09 to 2.13); the fix needs a decision on the architecture and
  the slice's area (run record *Output rate over a backlog: a fourth key
  from each slice (trial)*, review rows Y5 to Y7).
- The top has no layout of the current RTL. The ECO's whole route of top
  run 29 leaves violations at the crossings of the vertical channel with the
  channels between the column's slices, and `make gds-top`, and so `make
  signoff`, stop there. A trial without the ECO's keep-out of the crossings
  got through the ECO and the first closing round and stopped in the buffer
  round. The next step is to keep cells out of those crossings from
  placement on, or to give them more room (run record *Top
  run 29: the later write response, and the ECO's route at a channel
  crossing*). Until then the top's results are run 28's, on the RTL before
  the write response change, and the top's shift views are missing from
  views/, so the top's rebuilt check cannot pass.
- In RTL simulation the divided register clock rises after the core flops
  have updated, so in one divider phase a write accepted at the last edge
  before the readies fall reaches its register with no cycle to spare
  before the register reset (review row Y4). The testbench does not see it.
- The window of both clocks at FF on sign-off's extraction is 97.3 ps, 2.7 ps
  inside the limit. The register clock's round counts its delay cells on the
  flow's extraction, which reads the top's earliest core register 22 ps
  earlier than sign-off's and the register domain 11 to 16 ps earlier; on
  sign-off's figures a third cell would balance better, but would take the
  setup of the register domain's path into the register file (+3.8 ps on the
  flow's extraction) below zero. That path still carries seven hold delay
  cells that the ECO added while the register domain was early. Putting the
  delay cells ahead of the ECO's hold repair (trial B) gave fewer hold cells
  but missed setup in the closing rounds and was not finished (run record
  *Register clock window*, review rows X1 to X3).
- The ECO still reads the constraints before extraction, and its margins were
  set on run 9's correlation. The correlation of runs 26 and 28 finds every
  class's worst end positive on sign-off's extraction (run 28: largest loss
  29.4 ps out of the register domain against a 45 ps margin, 15.0 ps from
  scan_en against 25 ps).
- The flat-budget round pads 360 output port nets to a 60 ps hold
  requirement, a margin measured on run 25 (the flat and the top-alone
  reference registers differ by 41 to 54 ps); it added 587 delay cells, and
  the top's hold buffers rose from 7.49% to 8.14% of its cell area.
- Release 1.0 is not declared, since neither level is signed off. The last
  clean-clone `make signoff` with the release bars (commit cd5ae01, top run
  27, slice run G) passed sign-off on both levels before the output rate
  fault was found.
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

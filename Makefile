# Bullace-EGM egress cell merger: build, test and sign-off

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export TMPDIR := /tmp

.DEFAULT_GOAL := help

include tools/sim.mk
include tools/verify.mk
include tools/slice.mk
include tools/equiv.mk
include tools/top.mk
include tools/eco.mk
include tools/reports.mk
include tools/size.mk
include tools/views.mk
include tools/doc.mk
include model/model.mk

.PHONY: formal-queues help ci lock function-slice function-top mutants-slice mutants-top coverage-slice coverage-top \
        early-slice early-top check-floorplan-top check-floorplan-all signoff signoff-slice signoff-top scan-shift-routed \
        reset-x-routed

help:
	@echo "make ci          the checks that run at every landing"
	@echo "make bench       every testbench run in the simulator"
	@echo "make model       the protocol models (outside CI)"
	@echo "make place-slice / place-top   the flow of each level up to placement"
	@echo "make signoff     both levels to GDS, then the whole sign-off and the own reports"

# Sign-off command, one output folder a call since each run empties its folder. The cores of each
# call are set for the lanes of make ci, which together fit the machine's 15: six for the top's
# mutants, the longest step, three for every other check and four for the layout lane's tools.
SIGNOFF_OUT := build/signoff-ci
CHECK_JOBS ?= 3
TOP_MUTANT_JOBS ?= 6

lock:
	signoff lock

# The benches run on the delivered RTL, rtl/ with the ECO's patch (make eco-rtl): the top's bench,
# mutants and coverage under the ECO's configuration, and the slice's through the top as its harness
function-slice: eco-rtl
	signoff run signoff/link_slice.toml --only lock,design,bench -j $(CHECK_JOBS) --out $(SIGNOFF_OUT)/slice-function

function-top: eco-rtl
	signoff run signoff/egress_merger_eco.toml --only lock,design,bench -j $(CHECK_JOBS) --out $(SIGNOFF_OUT)/top-function

mutants-slice: eco-rtl
	signoff run signoff/link_slice.toml --only mutants -j $(CHECK_JOBS) --out $(SIGNOFF_OUT)/slice-mutants

mutants-top: eco-rtl
	signoff run signoff/egress_merger_eco.toml --only mutants -j $(TOP_MUTANT_JOBS) --out $(SIGNOFF_OUT)/top-mutants

coverage-slice: eco-rtl
	signoff run signoff/link_slice.toml --only coverage -j $(CHECK_JOBS) --out $(SIGNOFF_OUT)/slice-coverage

coverage-top: eco-rtl
	signoff run signoff/egress_merger_eco.toml --only coverage -j $(CHECK_JOBS) --out $(SIGNOFF_OUT)/top-coverage

early-slice: $(SLICE_DIR)/placed.def
	signoff run signoff/link_slice.toml --early $(SLICE_DIR)/placed.def --out $(SIGNOFF_OUT)/slice-early

early-top: $(TOP_BUILD)/placed.odb
	signoff run signoff/egress_merger.toml --early $(TOP_BUILD)/placed.def --out $(SIGNOFF_OUT)/top-early

check-floorplan-all: check-floorplan check-floorplan-bad check-floorplan-top check-floorplan-top-bad \
                     check-floorplan-top-ports-bad

# Whole sign-off
# Both levels are rebuilt to GDS first; the frozen top then starts from the routed slice's views, the ECO
# makes the delivered top from its final database, and the hand-off views, which sign-off compares with the
# committed ones, are made from the slice's and the ECO's layouts. The slice's views and
# sign-off run beside the top's layout, which needs only the slice's flow views; the flat reports and the
# routed simulations follow once both sign-offs have ended, since they read both extractions. Every step
# runs even after a failure, and the target fails if any did. SIGNOFF_FLAGS passes options such as
# --release to both sign-off runs.
SIGNOFF_JOBS ?= 4
SIGNOFF_SLICE_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_TOP_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_FLAGS ?=
SIGNOFF_LANES := views-link-slice,signoff-slice gds-top,synth-eco,gds-eco,views-egress-merger,signoff-top
SIGNOFF_STEPS := reports-routed reports-signoff scan-shift-routed reset-x-routed
SIGNOFF_STEP_LOGS ?= build/signoff-steps

signoff-slice: eco-rtl
	signoff run signoff/link_slice.toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/link_slice

signoff-top: eco-rtl
	signoff run signoff/egress_merger_eco.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/egress_merger_eco

scan-shift-routed:
	$(MAKE) scan-shift SCAN_SLICE_DB=build/slice/final.odb SCAN_TOP_DB=build/eco/final.odb

reset-x-routed:
	$(MAKE) reset-x SCAN_SLICE_DB=build/slice/final.odb SCAN_TOP_DB=build/eco/final.odb

signoff: gds-slice views-slice
	STEP_LOG_DIR=$(SIGNOFF_STEP_LOGS)/levels scripts/run_steps.sh --lanes $(SIGNOFF_LANES); levels=$$?; \
	STEP_LOG_DIR=$(SIGNOFF_STEP_LOGS)/reports scripts/run_steps.sh $(SIGNOFF_STEPS); reports=$$?; \
	[ $$levels -eq 0 ] && [ $$reports -eq 0 ]

# Lanes of make ci, which run side by side; the steps of a lane, joined by commas, run in order.
# The layout lane keeps its order because the top's flow takes the views of the placed slice.
CI_STEPS := mutants-top \
            function-top,coverage-top,coverage-slice,reset-bench,reset-bench-bad,formal-queues \
            function-slice,mutants-slice \
            lock,place-slice,equiv-slice,early-slice,place-top,equiv-top,equiv-top-bad,early-top,check-floorplan-all

ci:
	STEP_LOG_DIR=build/ci-logs scripts/run_steps.sh --lanes $(CI_STEPS)

# Queue order of the source queues, proved by induction from reset, and its failing case
FORMAL_OUT ?= build/formal

formal-queues:
	mkdir -p $(FORMAL_OUT)
	for proof in queue_invariant queue_invariant_bad; do \
	  printf '%s\n' '[options]' 'mode prove' 'depth 3' '' '[engines]' 'smtbmc yices' '' '[script]' \
	    "read_slang -D SYNTHESIS merger_pkg.sv source_queues.sv $$proof.sv --top queue_invariant" \
	    'prep -top queue_invariant' 'setundef -init -zero' '' '[files]' \
	    $(CURDIR)/rtl/common/merger_pkg.sv $(CURDIR)/rtl/slice/source_queues.sv $(CURDIR)/tests/formal/$$proof.sv \
	    > $(FORMAL_OUT)/$$proof.sby; \
	done
	cd $(FORMAL_OUT) && sby -f queue_invariant.sby > queue_invariant.out 2>&1
	tail -1 $(FORMAL_OUT)/queue_invariant.out
	cd $(FORMAL_OUT) && ! sby -f queue_invariant_bad.sby > queue_invariant_bad.out 2>&1
	grep -E 'DONE \(FAIL' $(FORMAL_OUT)/queue_invariant_bad.out

# Generated tables of the integration notes and the clock and hold section, by laypnr and Python

DOC_BUILD ?= build/doc
INTEGRATION_RUN ?= top run 32
INTEGRATION_SLICE_RUN ?= slice run J
INTEGRATION_THREADS ?= 2
INTEGRATION_OUT ?= doc/generated
INTEGRATION_TOP_BUILD ?= build/eco
INTEGRATION_SLICE_BUILD ?= build/slice
INTEGRATION_TOP_SIGNOFF ?= build/signoff/egress_merger_eco
INTEGRATION_SLICE_SIGNOFF ?= build/signoff/link_slice
INTEGRATION_REPORTS ?= build/reports-signoff
# The supply feed points that sign-off took for the layout. A layout signed off with an earlier
# configuration names its commit in INTEGRATION_FEEDS_COMMIT, and the points are read from that commit.
INTEGRATION_FEEDS_COMMIT ?=
ifeq ($(INTEGRATION_FEEDS_COMMIT),)
INTEGRATION_FEEDS := signoff/egress_merger_eco.toml
INTEGRATION_FEEDS_LABEL := ``signoff/egress_merger_eco.toml``
else
INTEGRATION_FEEDS := $(DOC_BUILD)/egress_merger_$(INTEGRATION_FEEDS_COMMIT).toml
INTEGRATION_FEEDS_LABEL := signoff/egress_merger_eco.toml of commit $(INTEGRATION_FEEDS_COMMIT)
endif
INTEGRATION_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
DOC_LAYPNR = laypnr -threads $(INTEGRATION_THREADS) -no_splash -exit

DOC_MODES := func shift
DOC_CORNERS := SS FF
DOC_CLOCK_ROWS := $(foreach mode,$(DOC_MODES),$(foreach corner,$(DOC_CORNERS),$(DOC_BUILD)/clocks_$(mode)_$(corner).tsv))

.PHONY: integration-tables integration-tables-bad integration-clocks integration-chains

# Insertion in both modes on sign-off's extraction
# One flat session a mode and corner, on the final netlists with the SPEF that sign-off extracted. The
# check that this SPEF belongs to the final layouts runs first.
integration-clocks: $(DOC_CLOCK_ROWS)

$(DOC_BUILD)/clocks_%.tsv: $(INTEGRATION_TOP_BUILD)/final.v $(INTEGRATION_SLICE_BUILD)/final.v \
    $(INTEGRATION_TOP_SIGNOFF)/report.json $(INTEGRATION_SLICE_SIGNOFF)/report.json \
    scripts/doc/clock_modes.tcl scripts/reports/flat_design.tcl constraints/egress_merger.sdc
	@$(MAKE) -s --no-print-directory report-signoff-spef \
	  SIGNOFF_TOP_PARASITICS=$(INTEGRATION_TOP_SIGNOFF)/parasitics SIGNOFF_SLICE_PARASITICS=$(INTEGRATION_SLICE_SIGNOFF)/parasitics
	mkdir -p $(DOC_BUILD)
	set -- $(subst _, ,$*); \
	CORNER=$$2 REPORT_MODE=$$1 REPORT_CLOCKS=propagated REPORT_THREADS=$(INTEGRATION_THREADS) \
	  TOP_NETLIST=$(INTEGRATION_TOP_BUILD)/final.v SLICE_NETLIST=$(INTEGRATION_SLICE_BUILD)/final.v \
	  TOP_SPEF=$(INTEGRATION_TOP_SIGNOFF)/parasitics/$$2.spef SLICE_SPEF=$(INTEGRATION_SLICE_SIGNOFF)/parasitics/$$2.spef \
	  CLOCK_ROWS=$@.part $(DOC_LAYPNR) scripts/doc/clock_modes.tcl > $(DOC_BUILD)/clocks_$*.log 2>&1 \
	  || { tail -3 $(DOC_BUILD)/clocks_$*.log; exit 1; }
	mv $@.part $@

# Scan chain lengths of the final databases
integration-chains: $(DOC_BUILD)/top_chains.f

$(DOC_BUILD)/slice_chains.f: $(INTEGRATION_SLICE_BUILD)/final.odb scripts/scan_chains.tcl
	mkdir -p $(DOC_BUILD)
	DATABASE=$< FIRST=0 CHAINS=4 PLUSARGS=$@.part $(DOC_LAYPNR) scripts/scan_chains.tcl \
	  > $(DOC_BUILD)/slice_chains.log 2>&1 || { tail -3 $(DOC_BUILD)/slice_chains.log; exit 1; }
	mv $@.part $@

$(DOC_BUILD)/top_chains.f: $(INTEGRATION_TOP_BUILD)/final.odb $(DOC_BUILD)/slice_chains.f scripts/scan_chains.tcl
	DATABASE=$< FIRST=0 CHAINS=36 SLICE_PLUSARGS=$(DOC_BUILD)/slice_chains.f PLUSARGS=$@.part \
	  $(DOC_LAYPNR) scripts/scan_chains.tcl > $(DOC_BUILD)/top_chains.log 2>&1 \
	  || { tail -3 $(DOC_BUILD)/top_chains.log; exit 1; }
	mv $@.part $@

$(DOC_BUILD)/egress_merger_%.toml:
	mkdir -p $(DOC_BUILD)
	git show $*:signoff/egress_merger_eco.toml > $@.part
	mv $@.part $@

# Tables
# INTEGRATION_RUN names the delivered top's layout (the ECO's, in build/eco) for every table; the tables are written only when
# every input is there and agrees with the layouts.
integration_inputs = --run "$(INTEGRATION_RUN)" --slice-run "$(INTEGRATION_SLICE_RUN)" \
  --top-def $(INTEGRATION_TOP_BUILD)/final.def --slice-def $(INTEGRATION_SLICE_BUILD)/final.def \
  --slice-lef $(TOP_BUILD)/slice_views/link_slice.lef --lef-dir $(INTEGRATION_LEF_DIR) \
  --top-report $(INTEGRATION_TOP_SIGNOFF)/report.json --slice-report $(INTEGRATION_SLICE_SIGNOFF)/report.json \
  --feeds $(INTEGRATION_FEEDS) --feeds-label "$(INTEGRATION_FEEDS_LABEL)" --clock-rows $(DOC_BUILD) --chains $(DOC_BUILD)

integration-tables: $(DOC_CLOCK_ROWS) $(DOC_BUILD)/top_chains.f $(INTEGRATION_FEEDS)
	python3 scripts/doc/integration_tables.py $(integration_inputs) \
	  --reports $(INTEGRATION_REPORTS) --out $(INTEGRATION_OUT)

# Failing case
# The flat reports lose the file that tests/cases/integration_missing_report.txt names, and the tables
# must not be written.
integration-tables-bad: $(DOC_CLOCK_ROWS) $(DOC_BUILD)/top_chains.f $(INTEGRATION_FEEDS)
	rm -rf $(DOC_BUILD)/bad
	mkdir -p $(DOC_BUILD)/bad
	cp -r $(INTEGRATION_REPORTS) $(DOC_BUILD)/bad/reports
	rm $(DOC_BUILD)/bad/reports/$$(cat tests/cases/integration_missing_report.txt)
	! python3 scripts/doc/integration_tables.py $(integration_inputs) \
	  --reports $(DOC_BUILD)/bad/reports --out $(DOC_BUILD)/bad/generated > $(DOC_BUILD)/bad/tables.log 2>&1
	cat $(DOC_BUILD)/bad/tables.log
	grep -q "$$(cat tests/cases/integration_missing_report.txt) is missing" $(DOC_BUILD)/bad/tables.log
	test ! -e $(DOC_BUILD)/bad/generated

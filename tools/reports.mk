# Own reports across both levels by laypnr: clock arrival, flat timing and the levels' figures

REPORTS ?= build/reports
REPORT_THREADS ?= 4
REPORT_LAYPNR := laypnr -threads $(REPORT_THREADS) -no_splash -exit
REPORT_CORNERS := SS FF
REPORT_MODES := func shift

# Inputs
# The defaults are the placed databases, with netlists and estimated parasitics written from them and
# ideal clocks for flat timing. For routed levels, name their files and set REPORT_CLOCKS=propagated.
# CORNER in a SPEF path stands for SS or FF, for example REPORT_SLICE_SPEF=build/slice/link_slice_CORNER.spef.
REPORT_SLICE_FLOORPLAN ?= build/slice/floorplan.odb
REPORT_SLICE_DB ?= build/slice/placed.odb
# The routed top is the delivered one, the ECO's layout
REPORT_TOP_LAYOUT ?= build/eco
REPORT_TOP_DB ?= build/top/placed.odb
REPORT_SLICE_LEF ?= build/top/slice_views/link_slice.lef
REPORT_SLICE_NETLIST ?= $(REPORTS)/placed/link_slice.v
REPORT_SLICE_SPEF ?= $(REPORTS)/placed/link_slice.spef
REPORT_TOP_NETLIST ?= $(REPORTS)/placed/egress_merger.v
REPORT_TOP_SPEF ?= $(REPORTS)/placed/egress_merger.spef
REPORT_CLOCKS ?= ideal

# Flat session of one corner; the figure lines of its log are kept beside it
report_flat_env = CORNER=$(1) REPORT_THREADS=$(REPORT_THREADS) \
  TOP_NETLIST=$(REPORT_TOP_NETLIST) SLICE_NETLIST=$(REPORT_SLICE_NETLIST) \
  TOP_SPEF=$(subst CORNER,$(1),$(REPORT_TOP_SPEF)) SLICE_SPEF=$(subst CORNER,$(1),$(REPORT_SLICE_SPEF))
report_figures = grep -E '^(PASS|FAIL|INFO)' $(1).log > $(1).txt; cat $(1).txt; tail -1 $(1).log

.PHONY: reports reports-routed report-views report-clocks report-timing report-levels \
        reports-bad report-clocks-bad report-timing-bad report-levels-bad

reports: report-clocks report-timing report-levels

# Netlists and estimated parasitics of the placed levels
# Written afresh at every call, and only when the default inputs are used.
report-views:
ifeq ($(REPORT_TOP_NETLIST),$(REPORTS)/placed/egress_merger.v)
	mkdir -p $(REPORTS)/placed
	REPORT_DB=$(REPORT_SLICE_DB) REPORT_OUT=$(REPORTS)/placed/link_slice \
	  $(REPORT_LAYPNR) scripts/reports/placed_views.tcl > $(REPORTS)/placed/link_slice.log 2>&1
	REPORT_DB=$(REPORT_TOP_DB) SLICE_LEF=$(REPORT_SLICE_LEF) REPORT_OUT=$(REPORTS)/placed/egress_merger \
	  $(REPORT_LAYPNR) scripts/reports/placed_views.tcl > $(REPORTS)/placed/egress_merger.log 2>&1
endif

# Clock insertion, skew and the arrival table, one session a corner
# Both corners run before the verdict, so that the table has both.
report-clocks: report-views
	mkdir -p $(REPORTS)
	status=0; \
	for corner in $(REPORT_CORNERS); do \
	  log=$(REPORTS)/clocks_$$corner; \
	  $(call report_flat_env,$$corner) REPORT_MODE=func REPORT_CLOCKS=propagated ARRIVAL_ROWS=$$log.tsv \
	    $(REPORT_LAYPNR) scripts/reports/clock_report.tcl > $$log.log 2>&1 || status=1; \
	  $(call report_figures,$$log); \
	done; \
	tclsh scripts/reports/arrival_table.tcl $(REPORTS)/clock_arrival.rst \
	  $(foreach corner,$(REPORT_CORNERS),$(REPORTS)/clocks_$(corner).tsv) || status=1; \
	exit $$status

# Flat timing in both modes at both corners, one session each
report-timing: report-views
	mkdir -p $(REPORTS)
	status=0; \
	for mode in $(REPORT_MODES); do \
	  for corner in $(REPORT_CORNERS); do \
	    log=$(REPORTS)/timing_$${mode}_$$corner; \
	    $(call report_flat_env,$$corner) REPORT_MODE=$$mode REPORT_CLOCKS=$(REPORT_CLOCKS) PATHS_REPORT=$$log.rpt \
	      $(REPORT_LAYPNR) scripts/reports/flat_timing.tcl > $$log.log 2>&1 || status=1; \
	    $(call report_figures,$$log); \
	  done; \
	done; \
	exit $$status

# Hold buffers, Vt mix, utilization and channels of each level
report-levels:
	mkdir -p $(REPORTS)
	status=0; \
	for run in "slice floorplan $(REPORT_SLICE_FLOORPLAN)" "slice layout $(REPORT_SLICE_DB)" "top layout $(REPORT_TOP_DB)"; do \
	  set -- $$run; \
	  log=$(REPORTS)/level_$$1_$$2; \
	  REPORT_LEVEL=$$1 REPORT_STAGE=$$2 REPORT_DB=$$3 SLICE_LEF=$(REPORT_SLICE_LEF) \
	    $(REPORT_LAYPNR) scripts/reports/level_figures.tcl > $$log.log 2>&1 || status=1; \
	  $(call report_figures,$$log); \
	done; \
	exit $$status

# Routed levels: final databases, netlists and each corner's extracted parasitics, with the built trees
reports-routed:
	$(MAKE) reports REPORTS=build/reports-routed REPORT_CLOCKS=propagated \
	  REPORT_SLICE_DB=build/slice/final.odb REPORT_SLICE_NETLIST=build/slice/final.v \
	  REPORT_SLICE_SPEF=build/slice/link_slice_CORNER.spef \
	  REPORT_TOP_DB=$(REPORT_TOP_LAYOUT)/final.odb REPORT_TOP_NETLIST=$(REPORT_TOP_LAYOUT)/final.v \
	  REPORT_TOP_SPEF=$(REPORT_TOP_LAYOUT)/egress_merger_CORNER.spef

# Failing cases
# Each report is run once on a spoiled design and must fail with the figure that the fault touches.
reports-bad: report-clocks-bad report-timing-bad report-levels-bad

# The latency model is that of the routed slice, so its case always runs on the routed levels.
report-clocks-bad: report-views
	mkdir -p $(REPORTS)
	! $(call report_flat_env,SS) REPORT_MODE=func REPORT_CLOCKS=propagated ARRIVAL_ROWS=$(REPORTS)/clocks_bad.tsv \
	  REPORT_FAULT=tests/cases/slice_clock_tied.tcl \
	  $(REPORT_LAYPNR) scripts/reports/clock_report.tcl > $(REPORTS)/clocks_bad.log 2>&1
	set -o pipefail; grep -E '^FAIL clocked_sinks SS: .* without a rising clock \{u_slice3/' $(REPORTS)/clocks_bad.log | cut -c1-120
	! CORNER=SS REPORT_THREADS=$(REPORT_THREADS) TOP_NETLIST=$(REPORT_TOP_LAYOUT)/final.v SLICE_NETLIST=build/slice/final.v \
	  TOP_SPEF=$(REPORT_TOP_LAYOUT)/egress_merger_SS.spef SLICE_SPEF=build/slice/link_slice_SS.spef \
	  REPORT_MODE=func REPORT_CLOCKS=propagated ARRIVAL_ROWS=$(REPORTS)/clocks_bad_driver.tsv \
	  REPORT_FAULT=tests/cases/slice_clock_weak_driver.tcl \
	  $(REPORT_LAYPNR) scripts/reports/clock_report.tcl > $(REPORTS)/clocks_bad_driver.log 2>&1
	grep -E '^FAIL latency_u_slice3 SS: ' $(REPORTS)/clocks_bad_driver.log
	grep -E '^FAIL clk_transition_u_slice3 SS: .* driven by BUFx2_ASAP7_75t_L ' $(REPORTS)/clocks_bad_driver.log

report-timing-bad: report-views
	! $(call report_flat_env,SS) REPORT_MODE=func REPORT_CLOCKS=$(REPORT_CLOCKS) PATHS_REPORT=$(REPORTS)/timing_bad.rpt \
	  REPORT_FAULT=tests/cases/slow_top_cells.tcl \
	  $(REPORT_LAYPNR) scripts/reports/flat_timing.tcl > $(REPORTS)/timing_bad.log 2>&1
	grep -E '^FAIL setup_across_u_slice0 func SS' $(REPORTS)/timing_bad.log

report-levels-bad:
	mkdir -p $(REPORTS)
	! REPORT_LEVEL=slice REPORT_STAGE=layout REPORT_DB=$(REPORT_SLICE_DB) REPORT_FAULT=tests/cases/slvt_swap.tcl \
	  $(REPORT_LAYPNR) scripts/reports/level_figures.tcl > $(REPORTS)/levels_bad.log 2>&1
	grep -E '^FAIL slvt_share slice layout' $(REPORTS)/levels_bad.log

# Flat reports on sign-off's parasitics
# The final layouts of both levels are timed with the SPEF that sign-off extracted for each, taken from
# the parasitics folders of its runs (by default the last whole runs). The layout that sign-off read,
# which it keeps beside them, must equal the level's final DEF but for the writer's line. A missing
# file or another layout stops the target, and the flow's own SPEF never stands in.
SIGNOFF_TOP_PARASITICS ?= build/signoff/egress_merger_eco/parasitics
SIGNOFF_SLICE_PARASITICS ?= build/signoff/link_slice/parasitics
REPORTS_SIGNOFF ?= build/reports-signoff
REPORTS_CORRELATION ?= build/corr

report_final_inputs = REPORT_CLOCKS=propagated \
  REPORT_SLICE_DB=build/slice/final.odb REPORT_SLICE_NETLIST=build/slice/final.v \
  REPORT_TOP_DB=$(REPORT_TOP_LAYOUT)/final.odb REPORT_TOP_NETLIST=$(REPORT_TOP_LAYOUT)/final.v
report_signoff_spef = REPORT_TOP_SPEF=$(SIGNOFF_TOP_PARASITICS)/CORNER.spef \
  REPORT_SLICE_SPEF=$(SIGNOFF_SLICE_PARASITICS)/CORNER.spef
report_flow_spef = REPORT_TOP_SPEF=$(REPORT_TOP_LAYOUT)/egress_merger_CORNER.spef \
  REPORT_SLICE_SPEF=build/slice/link_slice_CORNER.spef

.PHONY: reports-signoff report-signoff-spef report-endpoints report-stages reports-correlation

report-signoff-spef:
	status=0; \
	for level in "$(SIGNOFF_TOP_PARASITICS) $(REPORT_TOP_LAYOUT)/final.def" "$(SIGNOFF_SLICE_PARASITICS) build/slice/final.def"; do \
	  set -- $$level; \
	  for corner in $(REPORT_CORNERS); do \
	    if [ ! -s $$1/$$corner.spef ]; then \
	      echo "report-signoff-spef: $$1/$$corner.spef is missing"; status=1; \
	    fi; \
	  done; \
	  if ! cmp -s <(grep -v '^# generated-by' $$2) <(grep -v '^# generated-by' $$1/../layout/final.def); then \
	    echo "report-signoff-spef: the layout beside $$1 is missing or differs from $$2"; status=1; \
	  fi; \
	done; \
	exit $$status

# Clock report and flat timing on sign-off's parasitics
# The slice's latency model is built again on sign-off's extraction of the slice, so that the clock
# report compares like for like. Both reports run to the end even when a figure fails, so that every
# report is written.
reports-signoff: report-signoff-spef
	mkdir -p $(REPORTS_SIGNOFF)/model
	for corner in $(REPORT_CORNERS); do \
	  RESULTS_DIR=build/slice CORNER=$$corner MODEL_FILE=$(REPORTS_SIGNOFF)/model/link_slice_clock_$$corner.tcl \
	    SLICE_SPEF=$(SIGNOFF_SLICE_PARASITICS)/CORNER.spef \
	    $(REPORT_LAYPNR) flow/slice/clock_model.tcl > $(REPORTS_SIGNOFF)/model/$$corner.log 2>&1 || exit 1; \
	done
	cat $(foreach corner,$(REPORT_CORNERS),$(REPORTS_SIGNOFF)/model/link_slice_clock_$(corner).tcl) \
	  > $(REPORTS_SIGNOFF)/model/link_slice_clock.tcl
	SLICE_CLOCK_MODEL=$(REPORTS_SIGNOFF)/model/link_slice_clock.tcl \
	  $(MAKE) -k report-clocks report-timing REPORTS=$(REPORTS_SIGNOFF) $(report_final_inputs) $(report_signoff_spef)

# Slack at every end near the worst, in both modes at both corners
report-endpoints: report-views
	mkdir -p $(REPORTS)
	for mode in $(REPORT_MODES); do \
	  for corner in $(REPORT_CORNERS); do \
	    log=$(REPORTS)/endpoints_$${mode}_$$corner; \
	    $(call report_flat_env,$$corner) REPORT_MODE=$$mode REPORT_CLOCKS=$(REPORT_CLOCKS) ENDPOINT_ROWS=$$log.tsv \
	      $(REPORT_LAYPNR) scripts/reports/endpoint_slacks.tcl > $$log.log 2>&1 || { tail -3 $$log.log; exit 1; }; \
	    grep '^endpoint_slacks:' $$log.log; \
	  done; \
	done

# Wire and cell delay of each clock stage at both corners
report-stages: report-views
	mkdir -p $(REPORTS)
	for corner in $(REPORT_CORNERS); do \
	  log=$(REPORTS)/stages_$$corner; \
	  $(call report_flat_env,$$corner) REPORT_MODE=func REPORT_CLOCKS=propagated STAGE_ROWS=$$log.tsv \
	    $(REPORT_LAYPNR) scripts/reports/clock_stages.tcl > $$log.log 2>&1 || { tail -3 $$log.log; exit 1; }; \
	  grep '^clock_stages:' $$log.log; \
	done

# The final layouts' ends and clock stages on the flow's extraction and on sign-off's, and the tables
# that compare them
reports-correlation: report-signoff-spef
	$(MAKE) report-endpoints report-stages REPORTS=$(REPORTS_CORRELATION)/flow $(report_final_inputs) $(report_flow_spef)
	$(MAKE) report-endpoints report-stages REPORTS=$(REPORTS_CORRELATION)/signoff $(report_final_inputs) $(report_signoff_spef)
	tclsh scripts/reports/correlation_table.tcl $(REPORTS_CORRELATION)/extraction_correlation.rst \
	  $(REPORTS_CORRELATION)/flow $(REPORTS_CORRELATION)/signoff

# Top level: slice views, synthesis, floorplan, placement and its picture

TOP_BUILD := build/top
TOP_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# Slice views
# The top uses the placed slice's views once build/slice/placed.odb exists, and a placeholder with the
# planned size and pin sides before that.
ifneq ($(wildcard build/slice/placed.odb),)
SLICE_VIEWS ?= $(TOP_BUILD)/slice_views
else
SLICE_VIEWS ?= $(TOP_BUILD)/placeholder
endif

TOP_ENV := FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp BUILD_DIR=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) THREADS=$(TOP_THREADS)
TOP_FLOW := flow/top/floorplan.tcl flow/top/power.tcl flow/top/pins.tcl flow/common/scan.tcl constraints/egress_merger.sdc

.PHONY: slice-views synth-top floorplan-top place-top groute-top picture-top check-floorplan-top check-floorplan-top-bad

$(TOP_BUILD)/placeholder/link_slice.lef: flow/top/placeholder_abstract.tcl rtl/slice/link_slice.sv
	tclsh flow/top/placeholder_abstract.tcl rtl/slice/link_slice.sv $(TOP_BUILD)/placeholder

# One session a corner, so that each view gets its own clock-to-output
$(TOP_BUILD)/slice_views/link_slice.lef: build/slice/placed.odb flow/top/slice_views.tcl constraints/link_slice.sdc
	mkdir -p $(TOP_BUILD)/slice_views
	for corner in SS TT FF; do \
	  $(TOP_ENV) CORNER=$$corner laypnr -exit flow/top/slice_views.tcl > $(TOP_BUILD)/slice_views/$$corner.log 2>&1 || exit 1; \
	done

slice-views: $(SLICE_VIEWS)/link_slice.lef

$(TOP_BUILD)/synth.v: $(SLICE_VIEWS)/link_slice.lef $(wildcard rtl/common/*.sv rtl/top/*.sv) constraints/egress_merger.sdc tools/synth.tcl
	TMPDIR=/tmp gatesyn tools/synth.tcl top -macro_lib $(SLICE_VIEWS)/link_slice_SS.lib -blackbox link_slice \
	  > $(TOP_BUILD)/synth.log 2>&1

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_FLOW)
	$(TOP_ENV) NETLIST=$(TOP_BUILD)/synth.v laypnr -exit flow/top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1

floorplan-top: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb flow/top/place.tcl flow/top/checks.tcl
	$(TOP_ENV) laypnr -exit flow/top/place.tcl > $(TOP_BUILD)/place.log 2>&1

place-top: $(TOP_BUILD)/placed.odb

# Trial global route, outside CI
# The overflow file keeps the router's last overflow count and its final table's total.
$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/placed.odb flow/top/global_route.tcl
	$(TOP_ENV) laypnr -exit flow/top/global_route.tcl > $(TOP_BUILD)/groute.log 2>&1
	set -o pipefail; grep -E 'GRT-9038|^Total ' $(TOP_BUILD)/groute.log | tail -2 > $(TOP_BUILD)/groute_overflow.txt
	cat $(TOP_BUILD)/groute_overflow.txt
	grep -E '^(tns|wns) ' $(TOP_BUILD)/groute_timing.rpt

groute-top: $(TOP_BUILD)/groute.odb

# Drawn finely enough to show single cells, then scaled down to keep the file small
doc/images/egress_merger_placed.png: $(TOP_BUILD)/placed.odb flow/top/picture.tcl
	mkdir -p doc/images
	$(TOP_ENV) DEF_FILE=$(TOP_BUILD)/placed.def IMAGE_FILE=$(TOP_BUILD)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	magick $(TOP_BUILD)/placed_full.png -resize 800x1200 -colors 64 $@

picture-top: doc/images/egress_merger_placed.png

# Floorplan and scan check, and its failure with the divider on a chain

check-floorplan-top: $(TOP_BUILD)/placed.odb
	CHECK_DEF=$(TOP_BUILD)/placed.def SLICE_VIEWS=$(SLICE_VIEWS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl > $(TOP_BUILD)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(TOP_BUILD)/check.log; exit $$status

check-floorplan-top-bad: $(TOP_BUILD)/placed.odb
	! CHECK_DEF=$(TOP_BUILD)/placed.def SLICE_VIEWS=$(SLICE_VIEWS) CHECK_FAULT=tests/cases/divider_on_chain.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl > $(TOP_BUILD)/check_bad.log 2>&1
	grep -E '^FAIL scan_chain 33: the divider flop' $(TOP_BUILD)/check_bad.log

# Top level: slice views, synthesis, floorplan, placement and its picture

TOP_BUILD := build/top
# The delivered top: the ECO on the frozen top's final database (tools/eco.mk)
ECO_BUILD := build/eco
# Eight threads, as every top run since run 10; the router's result depends on the count.
TOP_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# Slice views
# The top uses the routed slice's views once build/slice/views holds them, the placed slice's views where
# only build/slice/placed.odb exists, as in CI, and a placeholder with the planned size and pin sides
# before that. The abstract is opened at the slice's pins in every case (flow/top/slice_abstract.py).
ifneq ($(wildcard build/slice/views/link_slice.lef),)
SLICE_VIEW_SOURCE := routed
SLICE_VIEWS ?= $(TOP_BUILD)/slice_views
else ifneq ($(wildcard build/slice/placed.odb),)
SLICE_VIEW_SOURCE := placed
SLICE_VIEWS ?= $(TOP_BUILD)/slice_views
else
SLICE_VIEW_SOURCE := placeholder
SLICE_VIEWS ?= $(TOP_BUILD)/placeholder
endif

TOP_ENV := FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp BUILD_DIR=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) THREADS=$(TOP_THREADS) \
  REPAIR_HOOKS=tools/repair_hooks.tcl
TOP_FLOW := flow/top/floorplan.tcl flow/top/power.tcl flow/top/pins.tcl flow/common/scan.tcl constraints/egress_merger.sdc
TOP_MEASURE = /usr/bin/time -f "$@: %e s, %M kB" -a -o $(TOP_BUILD)/runtime.txt

.PHONY: slice-views synth-top floorplan-top place-top groute-top cts-top route-top eco-top final-top gds-top top \
        eco-top-bad picture-top check-floorplan-top check-floorplan-top-bad check-floorplan-top-ports-bad

$(TOP_BUILD)/placeholder/link_slice.lef: flow/top/placeholder_abstract.tcl rtl/slice/link_slice.sv
	tclsh flow/top/placeholder_abstract.tcl rtl/slice/link_slice.sv $(TOP_BUILD)/placeholder

ifeq ($(SLICE_VIEW_SOURCE),routed)
# Copied from the slice's own views, so that sign-off reads the views the top was built with
$(TOP_BUILD)/slice_views/link_slice.lef: $(SLICE_VIEWS_DIR)/link_slice_SS.lib $(SLICE_VIEWS_DIR)/link_slice_TT.lib \
    $(SLICE_VIEWS_DIR)/link_slice_FF.lib $(SLICE_DIR)/final.def flow/top/slice_abstract.py
	mkdir -p $(TOP_BUILD)/slice_views
	cp $(SLICE_VIEWS_DIR)/link_slice_{SS,TT,FF}.lib $(TOP_BUILD)/slice_views/
	python3 flow/top/slice_abstract.py $(SLICE_VIEWS_DIR)/link_slice.lef $@

# The clock latency model has a rule of its own, so that a new model redoes the top from its clock tree on
# and not from synthesis.
$(TOP_BUILD)/slice_views/link_slice_clock.tcl: $(SLICE_VIEWS_DIR)/link_slice_clock.tcl
	mkdir -p $(TOP_BUILD)/slice_views
	cp $< $@

# The slice's flow writes func views only, so the shift views come from its hand-off views (make
# views-link-slice). No stage of the top reads them, so they have a rule of their own too and redo no stage.
SLICE_SHIFT_VIEWS_DIR ?= build/views/link_slice

$(TOP_BUILD)/slice_views/link_slice_shift_%.lib: $(SLICE_SHIFT_VIEWS_DIR)/link_slice_shift_%.lib
	mkdir -p $(TOP_BUILD)/slice_views
	cp $< $@

slice-views: $(foreach corner,SS TT FF,$(TOP_BUILD)/slice_views/link_slice_shift_$(corner).lib)
else
# One session a corner, so that each view gets its own clock-to-output
$(TOP_BUILD)/slice_views/link_slice.lef: build/slice/placed.odb flow/top/slice_views.tcl constraints/link_slice.sdc \
    flow/top/slice_abstract.py
	mkdir -p $(TOP_BUILD)/slice_views
	for corner in SS TT FF; do \
	  $(TOP_ENV) CORNER=$$corner laypnr -exit flow/top/slice_views.tcl > $(TOP_BUILD)/slice_views/$$corner.log 2>&1 || exit 1; \
	done
	python3 flow/top/slice_abstract.py $(TOP_BUILD)/slice_views/link_slice_blocked.lef $@
endif

slice-views: $(SLICE_VIEWS)/link_slice.lef

$(TOP_BUILD)/synth.v: $(SLICE_VIEWS)/link_slice.lef $(wildcard rtl/common/*.sv rtl/top/*.sv) constraints/egress_merger.sdc tools/synth.tcl
	TMPDIR=/tmp gatesyn tools/synth.tcl top -macro_lib $(SLICE_VIEWS)/link_slice_SS.lib -blackbox link_slice -out $(TOP_BUILD) \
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

# Clock tree, routing, ECO, final database and GDS
# These stages use the routed slice: run without its views, they build them first and start again, since
# the views decide the top's synthesis and placement.
TOP_STAGE_FLOW := flow/common/platform.tcl flow/common/lef.tcl flow/top/checks.tcl constraints/egress_merger.sdc \
  tools/repair_hooks.tcl

ifeq ($(SLICE_VIEW_SOURCE),routed)
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(SLICE_VIEWS)/link_slice_clock.tcl flow/top/cts.tcl flow/top/scan_order.tcl \
    $(TOP_STAGE_FLOW)
	$(TOP_ENV) $(TOP_MEASURE) laypnr -exit flow/top/cts.tcl > $(TOP_BUILD)/cts.log 2>&1
	grep -E '^(cts [SF]|insertion: .. both)' $(TOP_BUILD)/cts.log

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/cts.odb flow/top/route.tcl $(TOP_STAGE_FLOW)
	$(TOP_ENV) $(TOP_MEASURE) laypnr -exit flow/top/route.tcl > $(TOP_BUILD)/route.log 2>&1
	grep -E '^groute_repaired|Number of violations' $(TOP_BUILD)/route.log | tail -5

# The ECO stops without eco.odb while the router leaves violations. Its second round swaps threshold
# flavours alone on the first round's extracted layout, and changes no wire.
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb flow/top/eco.tcl $(TOP_STAGE_FLOW)
	$(TOP_ENV) $(TOP_MEASURE) laypnr -exit flow/top/eco.tcl > $(TOP_BUILD)/eco.log 2>&1
	grep -E '^eco(_after|:)' $(TOP_BUILD)/eco.log

$(TOP_BUILD)/eco2.odb: $(TOP_BUILD)/eco.odb flow/top/eco.tcl $(TOP_STAGE_FLOW)
	$(TOP_ENV) ECO_NAME=eco2 ECO_INPUT=eco ECO_VT_ONLY=1 $(TOP_MEASURE) laypnr -exit flow/top/eco.tcl \
	  > $(TOP_BUILD)/eco2.log 2>&1
	grep -E '^eco(2_after|:)' $(TOP_BUILD)/eco2.log

# The closing round routes the nets still over a limit again on the upper layers and swaps threshold
# flavours on the port budgets of the extracted wires. It adds no cell.
$(TOP_BUILD)/eco3.odb: $(TOP_BUILD)/eco2.odb flow/top/eco_close.tcl $(TOP_STAGE_FLOW)
	$(TOP_ENV) $(TOP_MEASURE) laypnr -exit flow/top/eco_close.tcl > $(TOP_BUILD)/eco3.log 2>&1
	grep -E '^eco(3_after|_close:)' $(TOP_BUILD)/eco3.log

# Its second round buffers the nets still near a limit and sizes cells on the failing setup paths, and
# routes the nets that it touched again.
$(TOP_BUILD)/eco4.odb: $(TOP_BUILD)/eco3.odb flow/top/eco_close.tcl $(TOP_STAGE_FLOW)
	$(TOP_ENV) ECO_NAME=eco4 ECO_INPUT=eco3 ECO_BUFFER_LIMITS=1 $(TOP_MEASURE) laypnr -exit flow/top/eco_close.tcl \
	  > $(TOP_BUILD)/eco4.log 2>&1
	grep -E '^eco(4_after|_close:)' $(TOP_BUILD)/eco4.log

# A third round, the same as the second, on the nets that the second routed again.
$(TOP_BUILD)/eco5.odb: $(TOP_BUILD)/eco4.odb flow/top/eco_close.tcl $(TOP_STAGE_FLOW)
	$(TOP_ENV) ECO_NAME=eco5 ECO_INPUT=eco4 ECO_BUFFER_LIMITS=1 $(TOP_MEASURE) laypnr -exit flow/top/eco_close.tcl \
	  > $(TOP_BUILD)/eco5.log 2>&1
	grep -E '^eco(5_after|_close:)' $(TOP_BUILD)/eco5.log

# The flat round makes the clock root faster and pads the output ports to the flat budget's hold, on the
# nets of those ports only.
$(TOP_BUILD)/eco6.odb: $(TOP_BUILD)/eco5.odb flow/top/eco_flat.tcl $(TOP_STAGE_FLOW)
	$(TOP_ENV) $(TOP_MEASURE) laypnr -exit flow/top/eco_flat.tcl > $(TOP_BUILD)/eco6.log 2>&1
	grep -E '^eco(6_after|_flat:)' $(TOP_BUILD)/eco6.log

# The register clock's round pads the register domain's two feeds into the core domain's window, on the
# extracted wires, and mends hold where the flow's extraction reads a miss.
$(TOP_BUILD)/eco7.odb: $(TOP_BUILD)/eco6.odb flow/top/eco_clock.tcl $(TOP_STAGE_FLOW)
	$(TOP_ENV) $(TOP_MEASURE) laypnr -exit flow/top/eco_clock.tcl > $(TOP_BUILD)/eco7.log 2>&1
	grep -E '^eco(7_after|_clock:)' $(TOP_BUILD)/eco7.log

# Failing case of the round's own check: with no delay cell allowed it must stop on the window
eco-top-bad: $(TOP_BUILD)/eco6.odb
	! $(TOP_ENV) ECO_NAME=eco7_bad ECO_FAULT=tests/cases/register_clock_no_pads.tcl \
	  laypnr -exit flow/top/eco_clock.tcl > $(TOP_BUILD)/eco7_bad.log 2>&1
	grep -E '^Error: .*eco_clock: both clocks spread [0-9.]+ ps in func at SS' $(TOP_BUILD)/eco7_bad.log
	test ! -e $(TOP_BUILD)/eco7_bad.odb

$(TOP_BUILD)/final.def: $(TOP_BUILD)/eco7.odb flow/top/final.tcl $(TOP_STAGE_FLOW)
	$(TOP_ENV) $(TOP_MEASURE) laypnr -exit flow/top/final.tcl > $(TOP_BUILD)/final.log 2>&1

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(SLICE_DIR)/final.gds flow/top/stream.py
	$(TOP_MEASURE) $(PYTHON_EXE) flow/top/stream.py $(TOP_BUILD)/final.def $(SLICE_DIR)/final.gds \
	  $(SLICE_VIEWS)/link_slice.lef $@ > $(TOP_BUILD)/stream.log 2>&1
	cat $(TOP_BUILD)/stream.log

cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/eco7.odb
final-top: $(TOP_BUILD)/final.def
gds-top: $(TOP_BUILD)/final.gds
top: gds-top
else
cts-top route-top eco-top final-top gds-top top:
	$(MAKE) views-slice gds-slice
	$(MAKE) $@
endif

# Drawn finely enough to show single cells, then scaled down to keep the file small
doc/images/egress_merger_placed.png: $(TOP_BUILD)/placed.odb flow/top/picture.tcl
	mkdir -p doc/images
	$(TOP_ENV) DEF_FILE=$(TOP_BUILD)/placed.def IMAGE_FILE=$(TOP_BUILD)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	magick $(TOP_BUILD)/placed_full.png -resize 800x1200 -colors 64 $@

doc/images/egress_merger_routed.png: $(ECO_BUILD)/final.def flow/top/picture.tcl
	mkdir -p doc/images
	$(TOP_ENV) WIRES=1 DEF_FILE=$(ECO_BUILD)/final.def IMAGE_FILE=$(ECO_BUILD)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/top/picture.tcl > $(ECO_BUILD)/picture_routed.log 2>&1
	magick $(ECO_BUILD)/routed_full.png -resize 800x1200 -colors 64 $@

picture-top: doc/images/egress_merger_placed.png doc/images/egress_merger_routed.png

# Floorplan and scan check, and its failure with the divider on a chain

check-floorplan-top: $(TOP_BUILD)/placed.odb
	CHECK_DEF=$(TOP_BUILD)/placed.def SLICE_VIEWS=$(SLICE_VIEWS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl > $(TOP_BUILD)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(TOP_BUILD)/check.log; exit $$status

# A top inverter on a column link's port net, and a column link without its strip buffer, which the slice
# port check must each fail
check-floorplan-top-ports-bad: $(TOP_BUILD)/placed.odb
	! CHECK_DEF=$(TOP_BUILD)/placed.def SLICE_VIEWS=$(SLICE_VIEWS) CHECK_FAULT=tests/cases/link_port_extra_load.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl > $(TOP_BUILD)/check_ports_bad.log 2>&1
	grep -E '^FAIL slice_port_nets: 402 .* 1 without exactly one buffer to their port \{u_slice0/link_data\[0\]\}' \
	  $(TOP_BUILD)/check_ports_bad.log
	! CHECK_DEF=$(TOP_BUILD)/placed.def SLICE_VIEWS=$(SLICE_VIEWS) CHECK_FAULT=tests/cases/link_port_unbuffered.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl > $(TOP_BUILD)/check_ports_bad2.log 2>&1
	grep -E '^FAIL slice_port_nets: 402 .* 1 without exactly one buffer to their port u_slice1/link_sop' \
	  $(TOP_BUILD)/check_ports_bad2.log

check-floorplan-top-bad: $(TOP_BUILD)/placed.odb
	! CHECK_DEF=$(TOP_BUILD)/placed.def SLICE_VIEWS=$(SLICE_VIEWS) CHECK_FAULT=tests/cases/divider_on_chain.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl > $(TOP_BUILD)/check_bad.log 2>&1
	grep -E '^FAIL scan_chain 33: the divider flop' $(TOP_BUILD)/check_bad.log

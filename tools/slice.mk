# Link slice: synthesis by gatesyn, layout by laypnr, GDS by KLayout

SLICE_DIR := build/slice
SLICE_RTL := rtl/common/merger_pkg.sv \
  $(filter-out rtl/common/merger_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv))
SLICE_FLOW := $(wildcard flow/common/*.tcl) flow/slice/settings.tcl

LAYPNR := laypnr -threads 4 -no_splash -exit
MEASURE = /usr/bin/time -f "$@: %e s, %M kB" -a -o $(SLICE_DIR)/runtime.txt

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice final-slice gds-slice views-slice \
        clock-model-slice picture-slice check-floorplan check-floorplan-bad

# Synthesis

synth-slice: $(SLICE_DIR)/synth.v

$(SLICE_DIR)/synth.v: $(SLICE_RTL) constraints/link_slice.sdc tools/synth.tcl
	mkdir -p $(SLICE_DIR)
	$(MEASURE) gatesyn tools/synth.tcl slice -out $(SLICE_DIR) > $(SLICE_DIR)/synth.log 2>&1

# Floorplan, taps, power grid, pins and scan swap

floorplan-slice: $(SLICE_DIR)/floorplan.odb

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/synth.v $(SLICE_FLOW) flow/slice/floorplan.tcl \
    flow/slice/tapcell.tcl flow/slice/pdn.tcl flow/slice/pins.tcl
	RESULTS_DIR=$(SLICE_DIR) $(MEASURE) $(LAYPNR) flow/slice/floorplan.tcl > $(SLICE_DIR)/floorplan.log 2>&1

# Scan stitching and placement

place-slice: $(SLICE_DIR)/placed.def

$(SLICE_DIR)/placed.def: $(SLICE_DIR)/floorplan.odb flow/slice/place.tcl
	RESULTS_DIR=$(SLICE_DIR) $(MEASURE) $(LAYPNR) flow/slice/place.tcl > $(SLICE_DIR)/place.log 2>&1

# Picture

picture-slice: doc/images/link_slice_placed.png

# The picture is cut to 16 colours, which keeps it under 100 kB.
doc/images/link_slice_placed.png: $(SLICE_DIR)/placed.def flow/slice/picture.tcl
	RESULTS_DIR=$(SLICE_DIR) IMAGE=$(SLICE_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/slice/picture.tcl > $(SLICE_DIR)/picture.log 2>&1
	convert $(SLICE_DIR)/placed.png -colors 16 $@

# Clock tree, routing and the final database

SLICE_STAGE_FLOW := $(SLICE_FLOW) flow/slice/checks.tcl

cts-slice: $(SLICE_DIR)/cts.odb

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/placed.def flow/slice/cts.tcl $(SLICE_STAGE_FLOW)
	RESULTS_DIR=$(SLICE_DIR) $(MEASURE) $(LAYPNR) flow/slice/cts.tcl > $(SLICE_DIR)/cts.log 2>&1

route-slice: $(SLICE_DIR)/route.odb

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/cts.odb flow/slice/route.tcl $(SLICE_STAGE_FLOW)
	RESULTS_DIR=$(SLICE_DIR) $(MEASURE) $(LAYPNR) flow/slice/route.tcl > $(SLICE_DIR)/route.log 2>&1
	grep -E '^(groute|groute_repaired) ' $(SLICE_DIR)/route.log

# The final step writes the DEF, the netlist, a SPEF a corner, the supply
# feed points and the clock latency model.
final-slice: $(SLICE_DIR)/final.def

$(SLICE_DIR)/final.def: $(SLICE_DIR)/route.odb flow/slice/final.tcl $(SLICE_STAGE_FLOW)
	mkdir -p $(SLICE_DIR)/views
	RESULTS_DIR=$(SLICE_DIR) $(MEASURE) $(LAYPNR) flow/slice/final.tcl > $(SLICE_DIR)/final.log 2>&1
	grep -E '^final ' $(SLICE_DIR)/final.log

# GDS, merged by KLayout from the DEF and the kit's cell layouts

PYTHON_EXE ?= python3

gds-slice: $(SLICE_DIR)/final.gds

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/slice/stream.py
	$(MEASURE) $(PYTHON_EXE) flow/slice/stream.py $(SLICE_DIR)/final.def $@ > $(SLICE_DIR)/stream.log 2>&1
	cat $(SLICE_DIR)/stream.log

# Abstract and timing views of the routed slice, one corner a session

SLICE_VIEWS_DIR := $(SLICE_DIR)/views

views-slice: $(SLICE_VIEWS_DIR)/link_slice_SS.lib $(SLICE_VIEWS_DIR)/link_slice_TT.lib \
    $(SLICE_VIEWS_DIR)/link_slice_FF.lib $(SLICE_VIEWS_DIR)/link_slice_clock.tcl
	cat $(SLICE_VIEWS_DIR)/link_slice_clock.tcl

# The SS session also writes the abstract.
$(SLICE_VIEWS_DIR)/link_slice_%.lib: $(SLICE_DIR)/final.def flow/slice/views.tcl $(SLICE_STAGE_FLOW)
	RESULTS_DIR=$(SLICE_DIR) CORNER=$* $(MEASURE) $(LAYPNR) flow/slice/views.tcl > $(SLICE_DIR)/views_$*.log 2>&1

# Clock latency model of the routed slice behind the top's clk pin driver, one corner a session
# It reads the final stage's netlist and parasitics and leaves the layout as it is.
SLICE_MODEL_DIR := $(SLICE_DIR)/clock_model

clock-model-slice: $(SLICE_VIEWS_DIR)/link_slice_clock.tcl
	cat $<

$(SLICE_MODEL_DIR)/link_slice_clock_%.tcl: $(SLICE_DIR)/final.def flow/slice/clock_model.tcl flow/slice/clock_latency.tcl \
    $(SLICE_FLOW)
	mkdir -p $(SLICE_MODEL_DIR)
	RESULTS_DIR=$(SLICE_DIR) CORNER=$* MODEL_FILE=$@ $(MEASURE) $(LAYPNR) flow/slice/clock_model.tcl \
	  > $(SLICE_MODEL_DIR)/$*.log 2>&1
	grep -E '^clock_model: $* ' $(SLICE_MODEL_DIR)/$*.log

$(SLICE_VIEWS_DIR)/link_slice_clock.tcl: $(SLICE_MODEL_DIR)/link_slice_clock_SS.tcl $(SLICE_MODEL_DIR)/link_slice_clock_FF.tcl
	mkdir -p $(SLICE_VIEWS_DIR)
	cat $^ > $@

# Floorplan and scan check, and its failure on a bad settings file

check-floorplan: $(SLICE_DIR)/placed.def
	CHECK_DEF=$(SLICE_DIR)/placed.def CHECK_SETTINGS=flow/slice/settings.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SLICE_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(SLICE_DIR)/check.log; exit $$status

check-floorplan-bad: $(SLICE_DIR)/placed.def
	! CHECK_DEF=$(SLICE_DIR)/placed.def CHECK_SETTINGS=tests/cases/wrong_pin_side.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SLICE_DIR)/check_bad.log 2>&1
	grep -E '^FAIL pin_sides' $(SLICE_DIR)/check_bad.log

# Equivalence of each level's placed netlist with the RTL, by eqcheck, in two
# proofs: the RTL against the synthesized netlist, guided by the synthesis
# hints, and that netlist against the placed one, register by register with
# scan held off

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath build)/slice/equiv
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach flavor,LVT SLVT RVT,$(foreach family,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(family)_$(flavor)_SS_nldm_*.lib*))))) \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram7_128x64.lib
EQUIV_LIB_LIST = "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"
EQUIV_COMMON = "verilog_design1_top: 'link_slice'" "verilog_design2_top: 'link_slice'" $(EQUIV_LIB_LIST) \
  "clock: ['clk']" "constants: {scan_en: 0}" "threads: 4" "budget_wall_s: 1800"

.PHONY: equiv-slice equiv-top equiv-top-bad

equiv-slice: $(SLICE_DIR)/placed.def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/golden $(EQUIV_DIR)/synth $(EQUIV_DIR)/placed
	gatesyn ref --top link_slice $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o $(EQUIV_DIR)/golden/ref.v $(SLICE_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(SLICE_DIR)/synth_hints $(EQUIV_DIR)/golden/hints
	cp $(SLICE_DIR)/synth.v $(EQUIV_DIR)/synth/synth.v
	LAYOUT=$(SLICE_DIR)/synth.v NETLIST=$(EQUIV_DIR)/synth/synth_without_scan.v \
	  $(LAYPNR) tools/equiv_netlist.tcl > $(EQUIV_DIR)/synth_netlist.log 2>&1
	LAYOUT=$(SLICE_DIR)/placed.odb NETLIST=$(EQUIV_DIR)/placed/placed.v \
	  $(LAYPNR) tools/equiv_netlist.tcl > $(EQUIV_DIR)/placed_netlist.log 2>&1
	printf '%s\n' $(EQUIV_COMMON) \
	  "input_paths:" "  - ['golden/ref.v', 'golden/ref.v.boxes']" "  - ['synth/synth.v', 'golden/ref.v.boxes']" \
	  "mode: replace" "reset: {rst_n: 0}" "reset_cycles: 2" "golden_x: free" "coarse_cells: true" \
	  "clock_gates: as_enables" "hints: ['golden/hints']" "report_json: rtl_synth.json" \
	  > $(EQUIV_DIR)/rtl_synth.yaml
	printf '%s\n' $(EQUIV_COMMON) \
	  "input_paths: ['synth/synth_without_scan.v', 'placed/placed.v']" \
	  "mode: strict" "registers: paired" "control_rule: off" "report_json: synth_placed.json" \
	  > $(EQUIV_DIR)/synth_placed.yaml
	cd $(EQUIV_DIR) && for job in rtl_synth synth_placed; do \
	  /usr/bin/time -f "$@ $$job: %e s, %M kB" -a -o $(realpath build)/slice/runtime.txt \
	    eqcheck --config $$job.yaml > $$job.log 2>&1 || { tail -5 $$job.log; exit 1; }; \
	  grep Verdict $$job.log; \
	done

# Top, with link_slice a black box at its pins
# The floorplan's return junctions and the scan chains lie between the synthesized and the placed
# netlist, so the second proof covers them. Only the top's own scan outputs (scan_out[35:32]) come off,
# because the slices' chains reach their ports in the RTL as well.
# The RTL proof takes an x of the reference as a don't-care. Its only sources are two reads past the
# last entry (the output buffer's ten entries, the register file's 34 counters), which the logic never
# makes. The top has two clocks, so the control rule is off in both proofs.
# EQUIV_TOP_INPUT and SLICE_VIEWS can name a copy of build/top's synth.v, synth_hints, placed.odb and
# slice views, to check a placement while build/top is being rebuilt.
EQUIV_TOP_INPUT ?= build/top
EQUIV_TOP_DIR = $(realpath build)/equiv-top/proof
EQUIV_TOP_BAD_DIR = $(realpath build)/equiv-top/bad
EQUIV_TOP_RTL := rtl/common/merger_pkg.sv \
  $(filter-out rtl/common/merger_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
EQUIV_TOP_NETLIST = DESIGN=egress_merger SLICE_LEF=$(SLICE_VIEWS)/link_slice.lef \
  FIRST_TIED_SCAN_OUT=32 laypnr -threads 2 -no_splash -exit tools/equiv_netlist.tcl
EQUIV_TOP_MEASURE = /usr/bin/time -f "$@ $$job: %e s, %M kB" -a -o $(realpath build)/equiv-top/runtime.txt
EQUIV_TOP_COMMON = "verilog_design1_top: 'egress_merger'" "verilog_design2_top: 'egress_merger'" $(EQUIV_LIB_LIST) \
  "clock: ['core_clk']" "constants: {scan_en: 0}" "control_rule: off" "threads: 2" "budget_wall_s: 1800"
EQUIV_TOP_NETLISTS = "input_paths:" "  - ['synth/synth_without_scan.v', 'golden/ref.v.boxes']" \
  "  - ['placed/placed.v', 'golden/ref.v.boxes']" "mode: strict" "registers: paired"

equiv-top: $(EQUIV_TOP_INPUT)/placed.odb $(EQUIV_TOP_INPUT)/synth.v
	rm -rf $(EQUIV_TOP_DIR)
	mkdir -p $(EQUIV_TOP_DIR)/golden $(EQUIV_TOP_DIR)/synth $(EQUIV_TOP_DIR)/placed
	gatesyn ref --top egress_merger --blackbox link_slice $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o $(EQUIV_TOP_DIR)/golden/ref.v $(EQUIV_TOP_RTL) > $(EQUIV_TOP_DIR)/ref.log 2>&1
	cp -r $(EQUIV_TOP_INPUT)/synth_hints $(EQUIV_TOP_DIR)/golden/hints
	cp $(EQUIV_TOP_INPUT)/synth.v $(EQUIV_TOP_DIR)/synth/synth.v
	LAYOUT=$(EQUIV_TOP_INPUT)/synth.v NETLIST=$(EQUIV_TOP_DIR)/synth/synth_without_scan.v \
	  $(EQUIV_TOP_NETLIST) > $(EQUIV_TOP_DIR)/synth_netlist.log 2>&1
	LAYOUT=$(EQUIV_TOP_INPUT)/placed.odb NETLIST=$(EQUIV_TOP_DIR)/placed/placed.v \
	  $(EQUIV_TOP_NETLIST) > $(EQUIV_TOP_DIR)/placed_netlist.log 2>&1
	printf '%s\n' $(EQUIV_TOP_COMMON) \
	  "input_paths:" "  - ['golden/ref.v', 'golden/ref.v.boxes']" "  - ['synth/synth.v', 'golden/ref.v.boxes']" \
	  "mode: replace" "reset: {core_rst_n: 0, axil_rst_n: 0}" "reset_cycles: 16" "golden_x: dont_care" \
	  "coarse_cells: true" "clock_gates: as_enables" "hints: ['golden/hints']" "report_json: rtl_synth.json" \
	  > $(EQUIV_TOP_DIR)/rtl_synth.yaml
	printf '%s\n' $(EQUIV_TOP_COMMON) $(EQUIV_TOP_NETLISTS) "report_json: synth_placed.json" \
	  > $(EQUIV_TOP_DIR)/synth_placed.yaml
	cd $(EQUIV_TOP_DIR) && for job in rtl_synth synth_placed; do \
	  $(EQUIV_TOP_MEASURE) eqcheck --config $$job.yaml > $$job.log 2>&1 || { tail -5 $$job.log; exit 1; }; \
	  grep Verdict $$job.log || exit 1; \
	done

# One return junction planted as AND2 (tests/cases/return_junction_and.tcl): the netlist proof must
# find the difference, which eqcheck tells by exit 1, and not stop on some other fault
equiv-top-bad: $(EQUIV_TOP_INPUT)/placed.odb $(EQUIV_TOP_INPUT)/synth.v
	rm -rf $(EQUIV_TOP_BAD_DIR)
	mkdir -p $(EQUIV_TOP_BAD_DIR)/golden $(EQUIV_TOP_BAD_DIR)/synth $(EQUIV_TOP_BAD_DIR)/placed
	gatesyn ref --top egress_merger --blackbox link_slice $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o $(EQUIV_TOP_BAD_DIR)/golden/ref.v $(EQUIV_TOP_RTL) > $(EQUIV_TOP_BAD_DIR)/ref.log 2>&1
	LAYOUT=$(EQUIV_TOP_INPUT)/synth.v NETLIST=$(EQUIV_TOP_BAD_DIR)/synth/synth_without_scan.v \
	  $(EQUIV_TOP_NETLIST) > $(EQUIV_TOP_BAD_DIR)/synth_netlist.log 2>&1
	LAYOUT=$(EQUIV_TOP_INPUT)/placed.odb NETLIST=$(EQUIV_TOP_BAD_DIR)/placed/placed.v \
	  FAULT=tests/cases/return_junction_and.tcl $(EQUIV_TOP_NETLIST) > $(EQUIV_TOP_BAD_DIR)/placed_netlist.log 2>&1
	grep -E '^return_junction_and: ' $(EQUIV_TOP_BAD_DIR)/placed_netlist.log
	printf '%s\n' $(EQUIV_TOP_COMMON) $(EQUIV_TOP_NETLISTS) "report_json: synth_placed.json" \
	  > $(EQUIV_TOP_BAD_DIR)/synth_placed.yaml
	cd $(EQUIV_TOP_BAD_DIR) && job=synth_placed && { $(EQUIV_TOP_MEASURE) eqcheck --config $$job.yaml \
	  > $$job.log 2>&1; status=$$?; }; grep Verdict $$job.log; test $$status -eq 1
	gate=$$(sed -n 's/^return_junction_and: \([^ ]*\) is now .*/\1/p' $(EQUIV_TOP_BAD_DIR)/placed_netlist.log); \
	  test -n "$$gate" && grep -E "suspect: $$gate " $(EQUIV_TOP_BAD_DIR)/synth_placed.log

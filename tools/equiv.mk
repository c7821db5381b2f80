# Equivalence of the placed slice with the RTL, by eqcheck, in two proofs:
# the RTL against the synthesized netlist, guided by the synthesis hints, and
# that netlist against the placed one, register by register with scan held off

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath build)/slice/equiv
comma := ,
empty :=
space := $(empty) $(empty)
SLICE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_LIBS := $(foreach flavor,LVT SLVT RVT,$(foreach family,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(sort $(wildcard $(SLICE_LIB_DIR)/asap7sc7p5t_$(family)_$(flavor)_SS_nldm_*.lib*))))) \
  $(SLICE_LIB_DIR)/fakeram_256x64.lib $(SLICE_LIB_DIR)/fakeram7_128x64.lib
EQUIV_COMMON = "verilog_design1_top: 'link_slice'" "verilog_design2_top: 'link_slice'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLICE_LIBS)))]" \
  "clock: ['clk']" "constants: {scan_en: 0}" "threads: 4" "budget_wall_s: 1800"

.PHONY: equiv-slice

equiv-slice: $(SLICE_DIR)/placed.def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/golden $(EQUIV_DIR)/synth $(EQUIV_DIR)/placed
	gatesyn ref --top link_slice $(addprefix --lib ,$(SLICE_LIBS)) \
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

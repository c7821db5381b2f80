# Top ECO: the write response one register cycle after the write fires
#
# The frozen top (rtl/ and the flow up to build/top/final.def, top run 28) stays as it is. The change is
# eco/write_response.patch, applied here to a copy of rtl/ in build/eco/rtl, which the ECO's synthesis,
# equivalence, bench and sign-off read; flow/top/eco_function.tcl makes the same change by hand on the
# frozen final database, and build/eco holds the ECO's layout, netlist and GDS.

ECO_RTL := $(ECO_BUILD)/rtl
ECO_PATCH := eco/write_response.patch
ECO_MEASURE = /usr/bin/time -f "$@: %e s, %M kB" -a -o $(ECO_BUILD)/runtime.txt

.PHONY: eco-rtl synth-eco eco-function eco-function-bad gds-eco equiv-eco

# The patched copy of the RTL. Its stamp holds the hash of the patch and the RTL it was made from, so
# that a new date alone remakes nothing, and the lanes of make ci, which all ask for it, make it once
# under a lock.
$(ECO_RTL)/.patched: $(ECO_PATCH) $(shell find rtl -name '*.sv')
	mkdir -p $(ECO_BUILD)
	flock $(ECO_BUILD)/rtl.lock bash -c 'set -e; \
	  sum=$$(cat $(ECO_PATCH) $$(find rtl -name "*.sv" | sort) | sha256sum); \
	  if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ]; then touch $@; exit 0; fi; \
	  rm -rf $(ECO_RTL); cp -r rtl $(ECO_RTL); \
	  patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH); \
	  echo "$$sum" > $@'

eco-rtl: $(ECO_RTL)/.patched

# The patched RTL synthesized as the frozen top was, for the equivalence of the ECO's netlist
$(ECO_BUILD)/synth.v: $(ECO_RTL)/.patched $(SLICE_VIEWS)/link_slice.lef constraints/egress_merger.sdc tools/synth.tcl
	TMPDIR=/tmp $(ECO_MEASURE) gatesyn tools/synth.tcl top -rtl $(ECO_RTL) -macro_lib $(SLICE_VIEWS)/link_slice_SS.lib \
	  -blackbox link_slice -out $(ECO_BUILD) > $(ECO_BUILD)/synth.log 2>&1

synth-eco: $(ECO_BUILD)/synth.v

# The change on the frozen final database
$(ECO_BUILD)/final.def: $(TOP_BUILD)/final.def flow/top/eco_function.tcl flow/top/checks.tcl flow/top/hold_sets.tcl \
    flow/common/platform.tcl constraints/egress_merger.sdc
	mkdir -p $(ECO_BUILD)
	$(TOP_ENV) ECO_DIR=$(ECO_BUILD) $(ECO_MEASURE) laypnr -exit flow/top/eco_function.tcl \
	  > $(ECO_BUILD)/eco_function.log 2>&1 || { tail -5 $(ECO_BUILD)/eco_function.log; exit 1; }
	grep -E '^eco_function' $(ECO_BUILD)/eco_function.log

eco-function: $(ECO_BUILD)/final.def

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(SLICE_DIR)/final.gds flow/top/stream.py
	$(ECO_MEASURE) $(PYTHON_EXE) flow/top/stream.py $(ECO_BUILD)/final.def $(SLICE_DIR)/final.gds \
	  $(SLICE_VIEWS)/link_slice.lef $@ > $(ECO_BUILD)/stream.log 2>&1
	cat $(ECO_BUILD)/stream.log

gds-eco: $(ECO_BUILD)/final.gds

# Equivalence of the ECO's netlist with the patched RTL, as equiv-top proves the frozen placement: the
# patched RTL against its synthesized netlist, and that netlist against the ECO's final one, register by
# register with scan held off
EQUIV_ECO_DIR = $(realpath build)/equiv-eco/proof
EQUIV_ECO_RTL = $(ECO_RTL)/common/merger_pkg.sv \
  $(filter-out $(ECO_RTL)/common/merger_pkg.sv,$(sort $(wildcard $(ECO_RTL)/common/*.sv))) \
  $(sort $(wildcard $(ECO_RTL)/slice/*.sv)) $(sort $(wildcard $(ECO_RTL)/top/*.sv))

equiv-eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/synth.v
	rm -rf $(EQUIV_ECO_DIR)
	mkdir -p $(EQUIV_ECO_DIR)/golden $(EQUIV_ECO_DIR)/synth $(EQUIV_ECO_DIR)/placed
	gatesyn ref --top egress_merger --blackbox link_slice $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o $(EQUIV_ECO_DIR)/golden/ref.v $(EQUIV_ECO_RTL) > $(EQUIV_ECO_DIR)/ref.log 2>&1
	cp -r $(ECO_BUILD)/synth_hints $(EQUIV_ECO_DIR)/golden/hints
	cp $(ECO_BUILD)/synth.v $(EQUIV_ECO_DIR)/synth/synth.v
	LAYOUT=$(ECO_BUILD)/synth.v NETLIST=$(EQUIV_ECO_DIR)/synth/synth_without_scan.v \
	  $(EQUIV_TOP_NETLIST) > $(EQUIV_ECO_DIR)/synth_netlist.log 2>&1
	LAYOUT=$(ECO_BUILD)/final.odb NETLIST=$(EQUIV_ECO_DIR)/placed/placed.v \
	  $(EQUIV_TOP_NETLIST) > $(EQUIV_ECO_DIR)/placed_netlist.log 2>&1
	printf '%s\n' $(EQUIV_TOP_COMMON) \
	  "input_paths:" "  - ['golden/ref.v', 'golden/ref.v.boxes']" "  - ['synth/synth.v', 'golden/ref.v.boxes']" \
	  "mode: replace" "reset: {core_rst_n: 0, axil_rst_n: 0}" "reset_cycles: 16" "golden_x: dont_care" \
	  "coarse_cells: true" "clock_gates: as_enables" "hints: ['golden/hints']" "report_json: rtl_synth.json" \
	  > $(EQUIV_ECO_DIR)/rtl_synth.yaml
	printf '%s\n' $(EQUIV_TOP_COMMON) $(EQUIV_TOP_NETLISTS) "report_json: synth_placed.json" \
	  > $(EQUIV_ECO_DIR)/synth_placed.yaml
	mkdir -p $(realpath build)/equiv-top
	cd $(EQUIV_ECO_DIR) && for job in rtl_synth synth_placed; do \
	  $(EQUIV_TOP_MEASURE) eqcheck --config $$job.yaml > $$job.log 2>&1 || { tail -5 $$job.log; exit 1; }; \
	  grep Verdict $$job.log || exit 1; \
	done

# Failing case of the ECO's structure checks: with awready's AND4 taken out, the ECO must stop there and
# write no database
eco-function-bad: $(TOP_BUILD)/final.def
	mkdir -p $(ECO_BUILD)/bad
	! $(TOP_ENV) ECO_DIR=$(ECO_BUILD)/bad ECO_FAULT=tests/cases/eco_ready_not_and4.tcl \
	  laypnr -exit flow/top/eco_function.tcl > $(ECO_BUILD)/bad/eco_function.log 2>&1
	grep -E '^eco_ready_not_and4: ' $(ECO_BUILD)/bad/eco_function.log
	grep -E 'eco_function: u_axil_reset_gate.g_bit\[4\].u_and/[AB] does not come from an AND4' $(ECO_BUILD)/bad/eco_function.log
	test ! -e $(ECO_BUILD)/bad/final.odb

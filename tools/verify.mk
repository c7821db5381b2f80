# Scan shift and reset simulations of the assembled block, in Poppy

VERIFY_DIR := build/verify
VERIFY_THREADS ?= 4
SCAN_SLICE_DB ?= build/slice/placed.odb
SCAN_TOP_DB ?= build/top/placed.odb

VERIFY_LAYPNR = laypnr -threads $(VERIFY_THREADS) -no_splash -exit
VERIFY_POPPY = poppy sim --seed 1 --timescale 1ns/10ps --build-threads $(VERIFY_THREADS) --threads $(VERIFY_THREADS) --cache $(VERIFY_DIR)/poppy

.PHONY: verify-netlists verify-databases scan-shift scan-shift-bad reset-x reset-x-bad restart-assert-bad

# Netlists and chain lengths from the databases
# The names of the databases are kept in a file that changes only with them, so that pointing
# SCAN_SLICE_DB or SCAN_TOP_DB at another database remakes everything taken from it.
$(VERIFY_DIR)/databases.txt: verify-databases
	@mkdir -p $(VERIFY_DIR)
	@echo "$(SCAN_SLICE_DB) $(SCAN_TOP_DB)" | cmp -s - $@ || echo "$(SCAN_SLICE_DB) $(SCAN_TOP_DB)" > $@

$(VERIFY_DIR)/link_slice.v: $(SCAN_SLICE_DB) $(VERIFY_DIR)/databases.txt scripts/write_netlist.tcl
	mkdir -p $(VERIFY_DIR)
	DATABASE=$< NETLIST=$@ $(VERIFY_LAYPNR) scripts/write_netlist.tcl > $(VERIFY_DIR)/link_slice_netlist.log 2>&1

$(VERIFY_DIR)/egress_merger.v: $(SCAN_TOP_DB) $(VERIFY_DIR)/databases.txt scripts/write_netlist.tcl
	mkdir -p $(VERIFY_DIR)
	DATABASE=$< NETLIST=$@ $(VERIFY_LAYPNR) scripts/write_netlist.tcl > $(VERIFY_DIR)/egress_merger_netlist.log 2>&1

$(VERIFY_DIR)/egress_merger_skipped.v: $(SCAN_TOP_DB) $(VERIFY_DIR)/databases.txt scripts/write_netlist.tcl tests/cases/scan_link_skipped.tcl
	mkdir -p $(VERIFY_DIR)
	DATABASE=$< NETLIST=$@ FAULT=tests/cases/scan_link_skipped.tcl $(VERIFY_LAYPNR) scripts/write_netlist.tcl \
	  > $(VERIFY_DIR)/egress_merger_skipped_netlist.log 2>&1

# The kit's cell models are RVT only. LVT and SLVT cells have the same functions, so the simulated copy
# of each netlist names its cells by their RVT twins.
$(VERIFY_DIR)/%_rvt.v: $(VERIFY_DIR)/%.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

$(VERIFY_DIR)/slice_chains.f: $(SCAN_SLICE_DB) $(VERIFY_DIR)/databases.txt scripts/scan_chains.tcl
	mkdir -p $(VERIFY_DIR)
	DATABASE=$< FIRST=0 CHAINS=4 PLUSARGS=$@ $(VERIFY_LAYPNR) scripts/scan_chains.tcl > $(VERIFY_DIR)/slice_chains.log 2>&1

$(VERIFY_DIR)/top_chains.f: $(SCAN_TOP_DB) $(VERIFY_DIR)/databases.txt $(VERIFY_DIR)/slice_chains.f scripts/scan_chains.tcl
	DATABASE=$< FIRST=0 CHAINS=36 SLICE_PLUSARGS=$(VERIFY_DIR)/slice_chains.f PLUSARGS=$@ \
	  $(VERIFY_LAYPNR) scripts/scan_chains.tcl > $(VERIFY_DIR)/top_chains.log 2>&1

# Cells, SRAM models and the slice, common to every gate-level run
$(VERIFY_DIR)/gates.f: $(VERIFY_DIR)/link_slice_rvt.v $(wildcard models/*.v) tools/verify.mk
	printf -- '-v %s\n' $(KIT_MODELS) $(KIT_CELLS)/empty.v > $@
	printf '%s\n' $(sort $(wildcard models/*.v)) $(VERIFY_DIR)/link_slice_rvt.v >> $@

$(VERIFY_DIR)/rtl.f: $(BENCH_RTL) tools/verify.mk
	mkdir -p $(VERIFY_DIR)
	printf '%s\n' $(BENCH_RTL) > $@
	printf -- '-v %s\n' $(KIT_MODELS) >> $@

verify-netlists: $(VERIFY_DIR)/gates.f $(VERIFY_DIR)/egress_merger_rvt.v $(VERIFY_DIR)/top_chains.f

# Scan shift
# Every chain is filled with random bits in shift mode, and each must deliver them at scan_out after
# exactly as many cycles as the database has flops on it.

scan-shift: verify-netlists tb/scan_shift_tb.sv
	@start=$$(date +%s.%N); \
	$(VERIFY_POPPY) -f $(VERIFY_DIR)/gates.f $(VERIFY_DIR)/egress_merger_rvt.v tb/scan_shift_tb.sv \
	  -f $(VERIFY_DIR)/top_chains.f --top scan_shift_tb -nospecify > $(VERIFY_DIR)/scan_shift.log 2>&1; \
	status=$$?; \
	grep -E '^chain|SCAN SHIFT' $(VERIFY_DIR)/scan_shift.log; \
	printf 'scan-shift: %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	[ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(VERIFY_DIR)/scan_shift.log

# Chain 34 skips one flop, so it must come out one flop short and of the wrong polarity, and no other
# chain may fail
scan-shift-bad: verify-netlists $(VERIFY_DIR)/egress_merger_skipped_rvt.v tb/scan_shift_tb.sv
	! $(VERIFY_POPPY) -f $(VERIFY_DIR)/gates.f $(VERIFY_DIR)/egress_merger_skipped_rvt.v tb/scan_shift_tb.sv \
	  -f $(VERIFY_DIR)/top_chains.f --top scan_shift_tb -nospecify > $(VERIFY_DIR)/scan_shift_bad.log 2>&1
	awk '$$1 == "chain" && $$2 == 34 && $$6 == $$4 - 1 && $$NF == "FAIL" { print; found = 1 } END { exit !found }' \
	  $(VERIFY_DIR)/scan_shift_bad.log
	grep -E 'SCAN SHIFT FAIL: 1 of 36 chains' $(VERIFY_DIR)/scan_shift_bad.log

# Four-state reset
# Each run holds the two resets low for its own number of core_clk cycles from the start, as the
# interface allows, and reads the control outputs for 400 cycles after the later one rises.

RESET_X_RUNS ?= staggered core_last together
RESET_X_ARGS_staggered := +core_reset_cycles=16 +axil_reset_cycles=24
RESET_X_ARGS_core_last := +core_reset_cycles=40 +axil_reset_cycles=4
RESET_X_ARGS_together := +core_reset_cycles=16 +axil_reset_cycles=16

reset-x: $(VERIFY_DIR)/rtl.f verify-netlists tb/reset_x_tb.sv
	@status=0; \
	$(foreach run,$(RESET_X_RUNS),args_$(run)='$(RESET_X_ARGS_$(run))';) \
	for run in $(RESET_X_RUNS); do \
	  eval "args=\$$args_$$run"; \
	  [ -n "$$args" ] || { echo "reset-x: no plusargs for $$run"; exit 1; }; \
	  for level in rtl gates; do \
	    start=$$(date +%s.%N); \
	    if [ $$level = rtl ]; then \
	      files="-f $(VERIFY_DIR)/rtl.f"; \
	    else \
	      files="-f $(VERIFY_DIR)/gates.f $(VERIFY_DIR)/egress_merger_rvt.v -nospecify"; \
	    fi; \
	    log=$(VERIFY_DIR)/reset_x_$${run}_$$level.log; \
	    $(VERIFY_POPPY) $$files tb/reset_x_tb.sv --top reset_x_tb $$args > $$log 2>&1 || status=1; \
	    grep -q '^RESET X PASS' $$log || status=1; \
	    verdict=$$(grep -oE 'RESET X (PASS|FAIL)[^.]*' $$log | tail -n 1); \
	    printf '%-10s %-6s %6.1f s  %s\n' $$run $$level $$(echo "$$(date +%s.%N) - $$start" | bc) "$${verdict:-no verdict}"; \
	  done; \
	done; \
	exit $$status

reset-x-bad: $(VERIFY_DIR)/rtl.f tb/reset_x_tb.sv tests/cases/axil_reset_released_early.f
	! $(VERIFY_POPPY) -f $(VERIFY_DIR)/rtl.f tb/reset_x_tb.sv --top reset_x_tb \
	  -f tests/cases/axil_reset_released_early.f > $(VERIFY_DIR)/reset_x_bad.log 2>&1
	grep -E 'axil_clk_out unknown in 400 of 400 cycles' $(VERIFY_DIR)/reset_x_bad.log
	grep -E 'RESET X FAIL' $(VERIFY_DIR)/reset_x_bad.log

# The restart assertion of the clock and reset unit fails on a restart delay that ends off an axil_clk
# rising edge
restart-assert-bad: $(VERIFY_DIR)/rtl.f tb/reset_x_tb.sv tests/cases/restart_off_edge.sed
	mkdir -p $(VERIFY_DIR)/restart_bad
	sed -f tests/cases/restart_off_edge.sed $(SIM_RTL_DIR)/top/clock_reset.sv > $(VERIFY_DIR)/restart_bad/clock_reset.sv
	! cmp -s $(SIM_RTL_DIR)/top/clock_reset.sv $(VERIFY_DIR)/restart_bad/clock_reset.sv
	sed 's|^$(SIM_RTL_DIR)/top/clock_reset.sv$$|$(VERIFY_DIR)/restart_bad/clock_reset.sv|' $< > $(VERIFY_DIR)/restart_bad/rtl.f
	grep -q restart_bad/clock_reset.sv $(VERIFY_DIR)/restart_bad/rtl.f
	! $(VERIFY_POPPY) -f $(VERIFY_DIR)/restart_bad/rtl.f tb/reset_x_tb.sv --top reset_x_tb \
	  $(RESET_X_ARGS_together) > $(VERIFY_DIR)/restart_bad/reset_x.log 2>&1
	grep -E 'clock_reset.sv:[0-9]+: .*assertion failed' $(VERIFY_DIR)/restart_bad/reset_x.log

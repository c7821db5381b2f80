# Testbench runs in Poppy, with a Verilator build beside it for sign-off

BENCH_OUT ?= build/bench
BENCH_SEED ?= 1
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.176
BENCH_RUNS ?= workload latency order queues errors core_reset axil_reset stall registers random top_age full_hold

# Cell models the clock wrappers instantiate, read from the kit at run time
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := \
  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v

# The runs read the delivered RTL: rtl/ with the ECO's patch, as make eco-rtl copies it (tools/eco.mk)
SIM_RTL_DIR := build/eco/rtl
BENCH_RTL := $(patsubst rtl/%,$(SIM_RTL_DIR)/%, \
  rtl/common/merger_pkg.sv \
  $(filter-out rtl/common/merger_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))) \
  $(sort $(wildcard models/*.v))

$(SIM_RTL_DIR)/%.sv: | $(SIM_RTL_DIR)/.patched
	@test -f $@
BENCH_TB := tb/merger_reference.sv tb/egress_merger_tb.sv

$(BENCH_OUT)/files.f: $(BENCH_RTL) $(BENCH_TB) tools/sim.mk
	mkdir -p $(BENCH_OUT)
	printf '%s\n' $(BENCH_RTL) > $@
	printf -- '-v %s\n' $(KIT_MODELS) >> $@
	printf '%s\n' $(BENCH_TB) >> $@

# A run passes when the simulator exits cleanly and its last printed line is BENCH PASS
.PHONY: bench
bench: $(BENCH_OUT)/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  poppy sim -f $< --top egress_merger_tb --seed $(BENCH_SEED) --build-threads $(BENCH_THREADS) \
	    --cache $(BENCH_OUT)/poppy +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_OUT)/$$run.log 2> $(BENCH_OUT)/$$run.err || status=1; \
	  last=$$(tail -n 1 $(BENCH_OUT)/$$run.log); \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	  printf '%-12s %-12s %6.1f s\n' $$run "$$last" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	done; \
	exit $$status

# The same runs as sign-off builds them; a failed check ends its run at once
.PHONY: bench-verilator
bench-verilator: $(BENCH_OUT)/files.f
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module egress_merger_tb -f $< -Mdir $(BENCH_OUT)/verilator -o egress_merger_tb \
	  > $(BENCH_OUT)/verilator_build.log 2>&1
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_OUT)/verilator/egress_merger_tb +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_OUT)/$$run.verilator.log 2>&1 || status=1; \
	  grep -qx 'BENCH PASS' $(BENCH_OUT)/$$run.verilator.log || status=1; \
	  verdict=$$(grep -o 'BENCH [A-Z]*' $(BENCH_OUT)/$$run.verilator.log | tail -n 1); \
	  printf '%-12s %-12s %6.1f s\n' $$run "$${verdict:-stopped}" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	done; \
	exit $$status

# Reset testbench, in Poppy and in a Verilator build
# Each run of RESET_RUNS starts from the four-state power-up, power_up with the reset flops at one.
# power_up also runs from a random two-state start once per seed of RESET_RANDOM_SEEDS. The runs of
# RESET_OPEN_RUNS fail on the present RTL and are kept apart, in reset-bench-open.

RESET_OUT ?= build/bench-reset
RESET_SEED ?= 1
RESET_THREADS ?= 4
RESET_RUNS ?= power_up axil_pulse core_pulse torn_write
RESET_OPEN_RUNS ?= cut_write
RESET_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_FROZEN_COMMIT ?= 13ca6bf
RESET_FILES ?= $(RESET_OUT)/rtl/files.f
RESET_LOGS ?= $(RESET_OUT)/rtl

$(RESET_OUT)/rtl/files.f: $(BENCH_RTL) tb/reset_tb.sv tools/sim.mk
	mkdir -p $(RESET_OUT)/rtl
	printf '%s\n' $(BENCH_RTL) > $@
	printf -- '-v %s\n' $(KIT_MODELS) >> $@
	echo tb/reset_tb.sv >> $@

.PHONY: reset-bench reset-bench-open reset-bench-frozen reset-bench-runs reset-bench-bad

reset-bench: $(RESET_OUT)/rtl/files.f
	$(MAKE) --no-print-directory reset-bench-runs RESET_FILES=$< RESET_LOGS=$(RESET_OUT)/rtl

reset-bench-open: $(RESET_OUT)/rtl/files.f
	$(MAKE) --no-print-directory reset-bench-runs RESET_FILES=$< RESET_LOGS=$(RESET_OUT)/open \
	  RESET_RUNS='$(RESET_OPEN_RUNS)' RESET_RANDOM_SEEDS=

# The RTL of the freeze, before the reset pin gated the register outputs, for the record and outside
# CI. power_up fails there.
reset-bench-frozen: tb/reset_tb.sv
	rm -rf $(RESET_OUT)/frozen
	mkdir -p $(RESET_OUT)/frozen/tree
	git archive $(RESET_FROZEN_COMMIT) rtl models | tar -x -C $(RESET_OUT)/frozen/tree
	cd $(RESET_OUT)/frozen/tree && \
	  { ls rtl/common/merger_pkg.sv; ls rtl/common/*.sv | grep -v merger_pkg; ls rtl/slice/*.sv rtl/top/*.sv models/*.v; } \
	  | sed 's|^|$(RESET_OUT)/frozen/tree/|' > ../files.f
	printf -- '-v %s\n' $(KIT_MODELS) >> $(RESET_OUT)/frozen/files.f
	echo tb/reset_tb.sv >> $(RESET_OUT)/frozen/files.f
	$(MAKE) --no-print-directory reset-bench-runs RESET_FILES=$(RESET_OUT)/frozen/files.f RESET_LOGS=$(RESET_OUT)/frozen \
	  RESET_RUNS='$(RESET_RUNS) $(RESET_OPEN_RUNS)'

# A run passes when the simulator exits cleanly and prints BENCH PASS last
reset-bench-runs:
	@mkdir -p $(RESET_LOGS)
	@status=0; \
	report() { \
	  verdict=$$(grep -oE '^BENCH (PASS|FAIL)' $$3 | tail -n 1); \
	  errors=$$(grep -cE '^(ERROR|%Error)' $$3); \
	  printf '%-10s %-26s %-11s %3d errors\n' $$1 $$2 "$${verdict:-stopped}" $$errors; \
	}; \
	for run in $(RESET_RUNS); do \
	  log=$(RESET_LOGS)/$$run.log; \
	  poppy sim -f $(RESET_FILES) --top reset_tb --seed $(RESET_SEED) --build-threads $(RESET_THREADS) \
	    --threads $(RESET_THREADS) --cache $(RESET_LOGS)/poppy +test=$$run +seed=$(RESET_SEED) > $$log 2>&1 || status=1; \
	  [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || status=1; \
	  report poppy $$run $$log; \
	done; \
	for seed in $(RESET_RANDOM_SEEDS); do \
	  log=$(RESET_LOGS)/power_up_random_$$seed.log; \
	  poppy sim -f $(RESET_FILES) --top reset_tb --seed $$seed --build-threads $(RESET_THREADS) \
	    --threads $(RESET_THREADS) --cache $(RESET_LOGS)/poppy-random --two-state=random:$$seed \
	    --two-state-module egress_merger +test=power_up +start=random +seed=$$seed > $$log 2>&1 || status=1; \
	  [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || status=1; \
	  report poppy power_up_random_$$seed $$log; \
	done; \
	verilator --binary --timing -j $(RESET_THREADS) -Wno-fatal -Wno-lint -Wno-style --x-assign unique \
	  --x-initial unique --top-module reset_tb -f $(RESET_FILES) -Mdir $(RESET_LOGS)/verilator -o reset_tb \
	  > $(RESET_LOGS)/verilator_build.log 2>&1 || { echo "verilator build failed"; exit 1; }; \
	for run in $(RESET_RUNS); do \
	  log=$(RESET_LOGS)/$$run.verilator.log; \
	  $(RESET_LOGS)/verilator/reset_tb +test=$$run +seed=$(RESET_SEED) > $$log 2>&1 || status=1; \
	  grep -qx 'BENCH PASS' $$log || status=1; \
	  report verilator $$run $$log; \
	done; \
	for seed in $(RESET_RANDOM_SEEDS); do \
	  log=$(RESET_LOGS)/power_up_random_$$seed.verilator.log; \
	  $(RESET_LOGS)/verilator/reset_tb +test=power_up +start=random +seed=$$seed +verilator+rand+reset+2 \
	    +verilator+seed+$$seed > $$log 2>&1 || status=1; \
	  grep -qx 'BENCH PASS' $$log || status=1; \
	  report verilator power_up_random_$$seed $$log; \
	done; \
	exit $$status

# Failing inputs of the reset testbench's checks. A .sed case changes one RTL file, named in its
# header with the run and the lines that its log must hold; a .f case gives the run's plusargs.
RESET_BAD_CASES ?= reset_sync_three_stages reset_out_follows_core response_kept_through_reset \
  readies_open_in_core_reset readies_stuck_after_core_reset held_address_through_reset \
  held_data_through_reset delay_write_refused control_kept_through_core_reset response_dropped_unread \
  arready_after_arvalid axil_reset_never_released axil_pulse_too_short

reset-bench-bad: $(RESET_OUT)/rtl/files.f
	@status=0; \
	for name in $(RESET_BAD_CASES); do \
	  dir=$(RESET_OUT)/bad/$$name; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  if [ -f tests/cases/$$name.sed ]; then \
	    case=tests/cases/$$name.sed; \
	    source=$$(sed -n 's/^# file: //p' $$case); \
	    source=$$(echo "$$source" | sed 's|^rtl/|$(SIM_RTL_DIR)/|'); \
	    run=$$(sed -n 's/^# test: //p' $$case); \
	    [ -n "$$source" ] && [ -n "$$run" ] && grep -qx "$$source" $< || \
	      { echo "$$name: no file or test"; status=1; continue; }; \
	    sed -f $$case $$source > $$dir/$$(basename $$source); \
	    ! cmp -s $$source $$dir/$$(basename $$source) || { echo "$$name: changes nothing"; status=1; continue; }; \
	    sed "s|^$$source\$$|$$dir/$$(basename $$source)|" $< > $$dir/files.f; \
	    args="-f $$dir/files.f +test=$$run"; \
	  elif [ -f tests/cases/$$name.f ]; then \
	    case=tests/cases/$$name.f; \
	    args="-f $< -f $$case"; \
	  else \
	    echo "$$name: no case file"; status=1; continue; \
	  fi; \
	  poppy sim $$args --top reset_tb --seed $(RESET_SEED) --build-threads $(RESET_THREADS) \
	    --threads $(RESET_THREADS) > $$dir/run.log 2>&1 && { echo "$$name: passed"; status=1; continue; }; \
	  missing=0; \
	  sed -n 's@^\(#\|//\) expect: @@p' $$case > $$dir/expect.txt; \
	  [ -s $$dir/expect.txt ] || missing=1; \
	  while read -r pattern; do \
	    grep -qE "$$pattern" $$dir/run.log || { echo "$$name: no line matches '$$pattern'"; missing=1; }; \
	  done < $$dir/expect.txt; \
	  grep -qx 'BENCH FAIL' $$dir/run.log || missing=1; \
	  [ $$missing -eq 0 ] || status=1; \
	  printf '%-32s %-22s %s\n' $$name "$$(sed -n 's/^test \([a-z_]*\).*/\1/p' $$dir/run.log)" \
	    "$$([ $$missing -eq 0 ] && echo 'fails as expected' || echo 'not as expected')"; \
	done; \
	exit $$status

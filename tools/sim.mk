# Testbench runs in Poppy, with a Verilator build beside it for sign-off

BENCH_OUT ?= build/bench
BENCH_SEED ?= 1
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.176
BENCH_RUNS ?= workload latency order queues errors core_reset axil_reset stall registers random top_age

# Cell models the clock wrappers instantiate, read from the kit at run time
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := \
  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v

BENCH_RTL := \
  rtl/common/merger_pkg.sv \
  $(filter-out rtl/common/merger_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) \
  $(sort $(wildcard models/*.v))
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

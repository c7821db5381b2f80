# Cells by unit: each level synthesized flat and again with its units kept, by the flow's synthesis script

SIZE_BUILD := build/size
SIZE_TOP_UNITS := axil_slave register_file merge_arbiter offer_table output_buffer return_combine reset_gate
SIZE_SLICE_UNITS := slot_free_map link_receiver key_table next_table source_queues slice_tournament read_engine \
  payload_sram header_sram credit_counter
SIZE_TOP_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv) constraints/egress_merger.sdc tools/synth.tcl
SIZE_SLICE_RTL := $(SLICE_RTL) constraints/link_slice.sdc tools/synth.tcl
SIZE_MEASURE = /usr/bin/time -f "$@: %e s, %M kB" -a -o $(SIZE_BUILD)/runtime.txt

.PHONY: size-units
.NOTPARALLEL: $(SIZE_BUILD)/units.txt

size-units: $(SIZE_BUILD)/units.txt

# The top reads the slice's timing view as the flow's synthesis does, but never rebuilds it: make slice-views
# makes it.
SIZE_SLICE_LIB := $(SLICE_VIEWS)/link_slice_SS.lib

$(SIZE_BUILD)/top_flat/synth.v: $(SIZE_TOP_RTL)
	test -f $(SIZE_SLICE_LIB) || { echo "size-units: $(SIZE_SLICE_LIB) is missing, make slice-views first"; exit 1; }
	mkdir -p $(SIZE_BUILD)
	$(SIZE_MEASURE) gatesyn tools/synth.tcl top -macro_lib $(SIZE_SLICE_LIB) -blackbox link_slice \
	  -out $(SIZE_BUILD)/top_flat > $(SIZE_BUILD)/top_flat.log 2>&1

# clock_reset stays in the top module: the constraints find its restart stage by a pattern that does not
# look into kept modules, and without that multicycle path the register clock is missed and relaxed.
# Units that the RTL lacks are left out, so that the target also runs on older commits.
$(SIZE_BUILD)/top_units/synth.v: $(SIZE_TOP_RTL)
	test -f $(SIZE_SLICE_LIB) || { echo "size-units: $(SIZE_SLICE_LIB) is missing, make slice-views first"; exit 1; }
	mkdir -p $(SIZE_BUILD)
	$(SIZE_MEASURE) gatesyn tools/synth.tcl top -macro_lib $(SIZE_SLICE_LIB) -blackbox link_slice \
	  $(foreach unit,$(SIZE_TOP_UNITS),$(if $(wildcard rtl/top/$(unit).sv),-keep $(unit))) \
	  -out $(SIZE_BUILD)/top_units > $(SIZE_BUILD)/top_units.log 2>&1

$(SIZE_BUILD)/slice_flat/synth.v: $(SIZE_SLICE_RTL)
	mkdir -p $(SIZE_BUILD)
	$(SIZE_MEASURE) gatesyn tools/synth.tcl slice -out $(SIZE_BUILD)/slice_flat > $(SIZE_BUILD)/slice_flat.log 2>&1

$(SIZE_BUILD)/slice_units/synth.v: $(SIZE_SLICE_RTL)
	mkdir -p $(SIZE_BUILD)
	$(SIZE_MEASURE) gatesyn tools/synth.tcl slice $(foreach unit,$(SIZE_SLICE_UNITS),-keep $(unit)) \
	  -out $(SIZE_BUILD)/slice_units > $(SIZE_BUILD)/slice_units.log 2>&1

# A constraint that names nothing in either run would make the two runs unlike, so it stops the target.
$(SIZE_BUILD)/units.txt: $(SIZE_BUILD)/top_flat/synth.v $(SIZE_BUILD)/top_units/synth.v \
    $(SIZE_BUILD)/slice_flat/synth.v $(SIZE_BUILD)/slice_units/synth.v scripts/size_units.py
	! grep -H 'SDC-002' $(SIZE_BUILD)/{top,slice}_{flat,units}.log
	{ python3 scripts/size_units.py egress_merger $(SIZE_BUILD)/top_flat/synth.v $(SIZE_BUILD)/top_units/synth.v && \
	  echo && \
	  python3 scripts/size_units.py link_slice $(SIZE_BUILD)/slice_flat/synth.v $(SIZE_BUILD)/slice_units/synth.v; \
	} > $@.new
	mv $@.new $@
	cat $@

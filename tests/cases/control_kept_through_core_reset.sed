# CONTROL keeps its enable through a core reset, though not its unknown power-up state
# file: rtl/top/register_file.sv
# test: core_pulse
# expect: CONTROL reads 00000001 after the core reset
s/      enable <= 1'b0;/      enable <= enable === 1'b1;/

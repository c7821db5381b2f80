// axil_rst_n low for two core_clk cycles, below the six that the interface asks for
// expect: axil_rst_n_out fell 2 and rose 2 times
// expect: away from a rising edge of axil_clk_out
// expect: axil_rst_n_out low at only 2 rising edges
+test=axil_pulse
+pulse_cycles=2

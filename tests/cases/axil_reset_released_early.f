// axil_rst_n rises before the first core_clk edge, so its synchronizer never sees it low
+core_reset_cycles=16
+axil_reset_cycles=0

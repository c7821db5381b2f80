# Restart delay one stage longer, so that its last stage rises at a falling edge of axil_clk
s/logic \[6:0\] run_delay;/logic [7:0] run_delay;/
s/7'd0 : {run_delay\[5:0\], 1'b1}/8'd0 : {run_delay[6:0], 1'b1}/
s/run_delay\[6\];/run_delay[7];/g
s/run_delay\[5\] \&\& !run_delay\[6\]/run_delay[6] \&\& !run_delay[7]/

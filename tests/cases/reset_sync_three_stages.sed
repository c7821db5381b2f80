# Reset synchronizer one flop longer, so that the core outputs enter reset a cycle late
# file: rtl/common/reset_sync.sv
# test: power_up
# expect: mapper_valid . at rising edge 3 of core_clk
# expect: link_credit .* at rising edge 4 of core_clk
s/logic \[1:0\] stage;/logic [2:0] stage;/
s/stage <= {stage\[0\], reset_n_in};/stage <= {stage[1:0], reset_n_in};/
s/assign reset_n_out = stage\[1\];/assign reset_n_out = stage[2];/

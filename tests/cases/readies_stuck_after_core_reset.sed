# The core-up flag of the slave re-arms only on its own reset, so the readies stay low after a core reset
# file: rtl/top/axil_slave.sv
# test: core_pulse
# expect: awready, wready and arready did not come back after the core reset
# expect: write presented after core_rst_n rose got no response
s/core_up_qq <= 1'b0;/core_up_qq <= 1'b1;/
s/core_up_qq <= core_up_q;/core_up_qq <= core_up_q \&\& core_up_qq;/

# The slave ignores the core reset, so its readies stay high through it
# file: rtl/top/axil_slave.sv
# test: core_pulse
# expect: awready, wready, arready 111 during the core reset
# expect: read of 004 returned
s/assign blocked = !(core_up_q \&\& core_up_qq);/assign blocked = 1'b0;/

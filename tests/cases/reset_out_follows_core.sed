# axil_rst_n_out also low while the core domain is in reset
# file: rtl/top/egress_merger.sv
# test: core_pulse
# expect: axil_rst_n_out 0 during a core reset alone
# expect: axil_rst_n_out low but awready, wready, arready, bvalid, rvalid
s/data_in  ({axil_reset_n, awready_slave/data_in  ({axil_reset_n \&\& core_up, awready_slave/

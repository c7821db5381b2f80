# Write and read responses survive a reset of the slave, though not their unknown power-up state
# file: rtl/top/axil_slave.sv
# test: axil_pulse
# expect: bvalid without a write accepted
# expect: rvalid without a read accepted
/write_fire <= 1'b0;/{n;s/bvalid_q <= 1'b0;/bvalid_q <= bvalid_q === 1'b1;/;}
/read_pending <= 1'b0;/{n;s/rvalid_q <= 1'b0;/rvalid_q <= rvalid_q === 1'b1;/;}

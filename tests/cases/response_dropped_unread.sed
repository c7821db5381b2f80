# bvalid falls after one cycle whether or not bready was high
# file: rtl/top/axil_slave.sv
# test: axil_pulse
# expect: bvalid and rvalid not both high before the axil reset
s/if (bvalid_q \&\& bready) begin/if (bvalid_q) begin/

# Every write to PLAYOUT_DELAY is taken as too large and answered SLVERR
# file: rtl/top/axil_slave.sv
# test: power_up
# expect: write presented as axil_rst_n_out rose answered 10
# expect: read of 004 returned 00000000, expected 00012345
s/assign delay_too_large = write_word == 10'd1 \&\& (/assign delay_too_large = write_word == 10'd1 \&\& (1'b1 || /

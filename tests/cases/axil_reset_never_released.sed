# The register domain never leaves reset
# file: rtl/top/clock_reset.sv
# test: power_up
# expect: axil_rst_n_out stayed low after the reset
s/assign axil_release = axil_reset_n_core \&\& run_delay\[6\];/assign axil_release = 1'b0;/

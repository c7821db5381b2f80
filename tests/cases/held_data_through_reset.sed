# Write data held by the slave survives its reset, though not the unknown power-up state
# file: rtl/top/axil_slave.sv
# test: torn_write
# expect: torn write, data taken
s/^      data_held <= 1'b0;$/      data_held <= data_held === 1'b1;/

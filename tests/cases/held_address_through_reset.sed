# A write address held by the slave survives its reset, though not the unknown power-up state
# file: rtl/top/axil_slave.sv
# test: torn_write
# expect: torn write, address taken
s/^      address_held <= 1'b0;$/      address_held <= address_held === 1'b1;/

# arready waits for arvalid, which the interface allows but which leaves no ready to fall with the pin
# file: rtl/top/axil_slave.sv
# test: axil_pulse
# expect: awready, wready and arready not all high before the axil reset
s/assign arready = rst_n \&\& /assign arready = rst_n \&\& arvalid \&\& /

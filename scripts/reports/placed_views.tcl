# Netlist and estimated parasitics of a placed level, as stand-ins for its extracted ones

set database $::env(REPORT_DB)
set out $::env(REPORT_OUT)

source flow/common/platform.tcl
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_db $database

file mkdir [file dirname $out]
write_verilog $out.v
estimate_parasitics -placement -spef_file $out.spef

# Slice netlist for eqcheck, without the scan outputs that the RTL ties low

if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  source flow/common/platform.tcl
  read_verilog $::env(LAYOUT)
  link_design link_slice
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)

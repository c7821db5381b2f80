# Netlist for eqcheck, without the scan outputs that the RTL ties low
# The top sets DESIGN, SLICE_LEF and FIRST_TIED_SCAN_OUT. FAULT names a script from tests/cases that
# edits the design before it is written.

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "link_slice"}]
set first_tied [expr {[info exists ::env(FIRST_TIED_SCAN_OUT)] ? $::env(FIRST_TIED_SCAN_OUT) : 0}]

if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  source flow/common/platform.tcl
  if {[info exists ::env(SLICE_LEF)]} {
    read_lef $::env(SLICE_LEF)
  }
  read_verilog $::env(LAYOUT)
  link_design $design
}
set block [ord::get_db_block]

if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}

# Scan outputs
set removed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match "scan_out*" $name]} continue
  set bit 0
  regexp {\[(\d+)\]$} $name -> bit
  if {$bit < $first_tied} continue
  set net [$bterm getNet]
  odb::dbBTerm_destroy $bterm
  incr removed

  # A net left with the name of a kept bus's bit would read as part of that port.
  if {$first_tied > 0 && $net ne "NULL" && [$net getName] eq $name} {
    $net rename removed_scan_out_$bit
  }
}
if {$removed == 0} {
  error "equiv_netlist: no scan output of $design from bit $first_tied on"
}
puts "equiv_netlist: $removed scan outputs removed"

write_verilog $::env(NETLIST)

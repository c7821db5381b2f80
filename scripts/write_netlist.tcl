# Netlist of a placed or routed database, for gate-level simulation
# Run by tools/verify.mk, with DATABASE, NETLIST and, for a test case, FAULT set.
# FAULT names a script from tests/cases that edits the design before it is written.

read_db $::env(DATABASE)
if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}
write_verilog $::env(NETLIST)

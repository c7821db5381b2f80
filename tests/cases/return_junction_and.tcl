# The middle junction of the first chained return bit turns from OR2 into AND2, so the netlist proof must fail
set block [ord::get_db_block]
set gate [$block findInst return_junction_2_0]
if {$gate eq "NULL"} {
  error "return_junction_and: no gate return_junction_2_0"
}
set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
if {![string match OR2* [[$gate getMaster] getName]] || ![$gate swapMaster $master]} {
  error "return_junction_and: [$gate getName] is [[$gate getMaster] getName] and could not become AND2"
}
puts "return_junction_and: [$gate getName] is now [$master getName]"

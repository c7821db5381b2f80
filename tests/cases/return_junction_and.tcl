# One OR2 junction of a chained return bit turns into an AND2, so the netlist proof must fail. Repair may
# have rebuilt some junctions, so the first that is still an OR2 is taken.
set block [ord::get_db_block]
set gate ""
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {[string match return_junction_* $inst] && [string match OR2* [[[$block findInst $inst] getMaster] getName]]} {
    set gate [$block findInst $inst]
    break
  }
}
if {$gate eq ""} {
  error "return_junction_and: no OR2 junction left"
}
set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
if {![$gate swapMaster $master]} {
  error "return_junction_and: [$gate getName] could not become AND2"
}
puts "return_junction_and: [$gate getName] is now [$master getName]"

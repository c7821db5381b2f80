# Every other LVT cell swapped to its SLVT twin
set swapped 0
set seen 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem] || [string match TAPCELL* $name]} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || [incr seen] % 2} continue
  $inst swapMaster $twin
  incr swapped
}
puts "slvt_swap: $swapped cells swapped"

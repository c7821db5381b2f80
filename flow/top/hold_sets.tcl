# Net sets for the hold repairs of the routing stage and the ECO

# Data and scan nets of every register that the register domain's flops reach, through logic
proc register_domain_nets {block} {
  set found {}
  set visited {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[string match {u_axil_slave.*} [$inst getName]] && [$inst findITerm QN] ne "NULL"} {
      lappend frontier [[$inst findITerm QN] getNet]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          if {[[$pin getMTerm] getName] in {D SI} && ![string match {u_axil_slave.*} [$inst getName]]} {
            dict set found [$net getName] 1
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Nets of scan_en's buffer tree
proc scan_enable_nets {block} {
  set found {}
  set frontier [list [[$block findBTerm scan_en] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
      dict set found [$net getName] 1
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Hold repair to a margin on a set of nets, every other signal net held
proc repair_hold_on {block nets margin} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_hold -hold_margin $margin -hold_missed_only
  foreach net $held {
    $net setDoNotTouch 0
  }
}

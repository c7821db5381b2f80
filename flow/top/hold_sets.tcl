# Net sets and held repairs of the routing stage and the ECO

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

# Hold repair to a margin on a set of nets, every other signal net held. Further arguments go to
# repair_hold.
proc repair_hold_on {block nets margin args} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_hold -hold_margin $margin {*}$args
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Pins over a slew or capacitance limit in any of the scenes
proc limit_violators {scenes} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators -scenes $scenes
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  dict keys $pins
}

# Limit repair held to the nets that break a limit in any scene, every other signal net held. Left free,
# repair_design buffers about 4,900 nets into or over the slices for sharper edges on the routed top,
# which no limit asks for, and cost func setup 224 ps. The nets of ports under case analysis (test_mode,
# and scan_en in func) are buffered too: left alone, test_mode reached the slices with a 2.9 ns edge
# (sign-off on the routing stage of top run 16). Returns the number of nets repaired.
proc repair_limits {block scenes} {
  set limit_nets {}
  foreach name [limit_violators $scenes] {
    set cut [string last / $name]
    if {$cut < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set net [[[$block findInst [string range $name 0 $cut-1]] findITerm [string range $name $cut+1 end]] getNet]
    }
    dict set limit_nets [$net getName] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $limit_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -case_ports
  foreach net $held {
    $net setDoNotTouch 0
  }
  dict size $limit_nets
}

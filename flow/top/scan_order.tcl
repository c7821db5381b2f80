# Scan chains reordered along the clock tree

# Next hop of a scan path: the SI pins reached from a net, through buffers
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* $master] && ![string match clock_* [$inst getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Leaf clock net of a flop, and the clock gate or region root that its tree hangs on
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_order: [$inst getName] has no clock"
  }
  $net getName
}
proc clock_branch {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm A]
    }
    # The register clock's mux, or an open pin, ends the walk
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      return [$inst getName]
    }
    set driver ""
    foreach load [[$pin getNet] getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clock_region_* [$driver getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
  return ""
}

# Reorder
# A hold check between two flops on different leaves of the tree sees the derates on all of both clock
# paths below their common point, which at FF left about 1,200 shift paths between the output buffer's
# entries short of hold. Within each chain the flops are therefore taken branch by branch and leaf by leaf,
# in the order in which the stitch by place first meets each, so that most hops share their leaf. The first
# and last flop of every chain stay, which keeps the ports' wiring and the rule on the chain's end.
proc reorder_scan_chains {block first chains} {
  set hops 0
  for {set index $first} {$index < $first + $chains} {incr index} {
    set flops {}
    set loads [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {[llength $loads] == 1} {
      set inst [lindex $loads 0]
      if {$inst in $flops} {
        error "scan_order: chain $index loops at [$inst getName]"
      }
      lappend flops $inst
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        error "scan_order: chain $index stops at [$inst getName], whose QN is open"
      }
      set loads [scan_loads $output]
    }
    if {[llength $loads] > 1} {
      error "scan_order: chain $index forks after [[lindex $flops end] getName]"
    }
    if {[llength $flops] < 3} {
      error "scan_order: chain $index has [llength $flops] flops"
    }

    set middle [lrange $flops 1 end-1]
    set rank {}
    set order 0
    foreach inst $middle {
      foreach key [list [clock_branch $inst] [clock_leaf $inst]] {
        if {![dict exists $rank $key]} {
          dict set rank $key [incr order]
        }
      }
    }
    set keyed [lmap inst $middle {
      list $inst [dict get $rank [clock_branch $inst]] [dict get $rank [clock_leaf $inst]]
    }]
    # lsort is stable, so the second sort keeps each branch's leaves in order
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set ordered [concat [list [lindex $flops 0]] [lmap entry $keyed { lindex $entry 0 }] [list [lindex $flops end]]]

    # Rewire SI from the previous flop's QN, dropping buffers that no longer drive anything
    set previous ""
    foreach inst $ordered {
      if {$previous ne ""} {
        set pin [$inst findITerm SI]
        set old [$pin getNet]
        $pin disconnect
        $pin connect [[$previous findITerm QN] getNet]
        remove_idle_buffers $block $old
      }
      set previous $inst
    }
    set leaves 0
    set last ""
    foreach inst $ordered {
      if {[clock_leaf $inst] ne $last} {
        incr leaves
        set last [clock_leaf $inst]
      }
    }
    incr hops $leaves
    puts "scan_order: chain $index, [llength $ordered] flops on $leaves runs of one leaf"
  }
  return $hops
}

proc remove_idle_buffers {block net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] || $driver eq ""} return
    if {![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    foreach pin [$driver getITerms] {
      $pin disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

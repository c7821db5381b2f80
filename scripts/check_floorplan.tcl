# Floorplan and scan check of a placed layout against its flow settings
#   CHECK_DEF=build/slice/placed.def CHECK_SETTINGS=flow/slice/settings.tcl openroad -exit scripts/check_floorplan.tcl

source flow/common/lef.tcl
source $::env(CHECK_SETTINGS)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0

proc check {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Outline
set rows [expr {$die_height / $row_height}]
check outline_rows [expr {abs($rows - round($rows)) < 1e-6}] "height $die_height um is [format %.3f $rows] rows"
set steps [expr {$die_width / $width_step}]
check outline_width [expr {abs($steps - round($steps)) < 1e-6}] "width $die_width um is [format %.3f $steps] steps of $width_step um"

# Utilization
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / ($die_width * $die_height)}]
set least [expr {$core_utilization - 0.02}]
set most [expr {$core_utilization + 0.06}]
check utilization [expr {$utilization >= $least && $utilization <= $most}] \
  [format "%.1f%% of the core, target %.0f%% (%.0f to %.0f%% once placed)" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $least}] [expr {100 * $most}]]

# SRAMs
check sram_count [expr {[llength $macros] == 5}] "[llength $macros] macros"
set halo [ord::microns_to_dbu $sram_halo]
foreach macro $macros {
  set name [$macro getName]
  check "orientation $name" [expr {[$macro getOrient] eq $sram_orientation}] [$macro getOrient]
  set box [$macro getBBox]
  check "south_edge $name" [expr {[$box yMin] <= $halo}] "lower edge at [microns [$box yMin]] um"
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  check "keep_out $name" [expr {$intruders == 0}] "$intruders cells within $sram_halo um"
}

# Pins
proc pin_edge {bterm} {
  global block
  set die [$block getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        lappend sides [list west $layer]
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides [list east $layer]
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides [list north $layer]
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides [list south $layer]
      } else {
        lappend sides [list inside $layer]
      }
    }
  }
  return [lsort -unique $sides]
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)} $name -> base
  if {$base in $west_pins} {
    set wanted [list [list west $west_pin_layer]]
  } else {
    set wanted [list [list north $north_pin_layer]]
  }
  if {[pin_edge $bterm] ne $wanted} {
    lappend misplaced "$name [join [pin_edge $bterm] /]"
  }
}
check pin_sides [expr {![llength $misplaced]}] \
  "[llength $misplaced] ports off their edge or layer [lrange $misplaced 0 4]"

set clock_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
check clock_pin [expr {abs($clock_x - $die_width / 2) < 0.05 * $die_width}] \
  [format "%s at %.2f um of %.2f" $clock_port $clock_x $die_width]

# Routing layers
set tech [ord::get_db_tech]
set top_index [[$tech findLayer $max_routing_layer] getRoutingLevel]
set low_index [[$tech findLayer $min_routing_layer] getRoutingLevel]
set limits [open signoff/$design_name.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> allowed
close $limits
check routing_layers [expr {$top_index <= [[$tech findLayer $allowed] getRoutingLevel]}] \
  "$min_routing_layer to $max_routing_layer, the specification allows up to $allowed"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach side [pin_edge $bterm] {
    set level [[$tech findLayer [lindex $side 1]] getRoutingLevel]
    if {$level > $top_index || ([$bterm getSigType] eq "SIGNAL" && $level < $low_index)} {
      lappend high_pins [$bterm getName]
    }
  }
}
check pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] ports outside the routing layers"
foreach supply {VDD VSS} {
  set layers {}
  set net [$block findNet $supply]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  set highest [lindex [lsort -integer [lmap layer $layers {[$tech findLayer $layer] getRoutingLevel}]] end]
  check "grid $supply" [expr {$highest ne "" && $highest == $top_index}] "straps on [join $layers {, }]"
}

# Scan chains
# Each chain is traced from scan_in through buffers, inverters and flops to
# scan_out. Every register must be a scan flop on exactly one chain.
proc next_flop {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} $master] && $inst ni $seen} {
        lappend seen $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && $inst ni $seen} {
        lappend seen $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    incr plain_flops
  }
}
check scan_swap [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops registers without scan"

set on_chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set ending "no scan_in\[$chain\]"
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set net [$input getNet]
    set ending "open"
    while {1} {
      if {[reaches_port $net "scan_out\[$chain\]"]} {
        set ending "scan_out\[$chain\]"
        break
      }
      set flop [next_flop $net]
      if {$flop eq "" || [info exists visited($flop)] || $length > $scan_flops} {
        break
      }
      set visited($flop) $chain
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  incr on_chains $length
  check "chain $chain" [expr {$ending eq "scan_out\[$chain\]" && $length > 0}] "$length flops from scan_in\[$chain\] to $ending"
}
check chain_cover [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on the chains"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"

# Floorplan check of the top
#   CHECK_DEF=build/top/placed.def SLICE_VIEWS=build/top/slice_views openroad -exit scripts/check_floorplan_top.tcl
# CHECK_FAULT names a script from tests/cases that spoils the design before the checks.

source flow/common/lef.tcl
read_lef $::env(SLICE_VIEWS)/link_slice.lef
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_FAULT)]} {
  source $::env(CHECK_FAULT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

set row_height [ord::microns_to_dbu 0.27]
set channel [expr {44 * $row_height}]

# Outline
# The die is the bounding box less its upper-right part, whose corner lies at half the height and half the
# width less the port strip.
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
set notch_y [expr {$die_height / 2}]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
set notch_x 0
for {set i 0} {$i < [$points size]} {incr i} {
  set x [[$points get $i] getX]
  set y [[$points get $i] getY]
  lappend corners [list $x $y]
  if {$x != 0 && $x != $die_width} { set notch_x $x }
}
set corners [lsort -unique $corners]
set wanted [lsort -unique [list {0 0} [list $die_width 0] [list $die_width $notch_y] [list $notch_x $notch_y] \
  [list $notch_x $die_height] [list 0 $die_height]]]
set strip [expr {2 * $notch_x - $die_width}]
check outline [expr {$corners eq $wanted && $strip >= 0 && $strip <= [ord::microns_to_dbu 4.2]}] \
  [format "%.3f x %.3f um, port strip %.3f um, corners %s" [microns $die_width] [microns $die_height] \
    [microns $strip] $corners]

# Nothing in the notch
proc inside_notch {box} {
  expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y && [$box xMin] < $::die_width && [$box yMin] < $::die_height}
}
set intruders {}
foreach row [$block getRows] {
  if {[inside_notch [$row getBBox]]} { lappend intruders "row [$row getName]" }
}
foreach inst [$block getInsts] {
  if {[inside_notch [$inst getBBox]]} { lappend intruders "instance [$inst getName]" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside_notch $box]} { lappend intruders "[$net getName] on [[$box getTechLayer] getName]" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[inside_notch $box]} { lappend intruders "pin [$bterm getName]" }
    }
  }
}
check notch_clear [expr {![llength $intruders]}] "[llength $intruders] objects in the notch [lrange $intruders 0 4]"

set outside {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_width || [$box yMax] > $die_height} {
        lappend outside "[$net getName] at [microns [$box xMin]] [microns [$box yMin]]"
      }
    }
  }
}
check supply_inside [expr {![llength $outside]}] "[llength $outside] supply shapes beyond the die [lrange $outside 0 2]"

# Slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "link_slice"} { dict set slices [$inst getName] [$inst getBBox] }
}
check slice_count [expr {[dict size $slices] == 8}] "[dict size $slices] instances of link_slice"
foreach k {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_slice$k]
  check "orientation u_slice$k" [expr {$inst ne "NULL" && [$inst getOrient] eq "R0"}] \
    [expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}]
}
if {[dict size $slices] != 8} {
  puts "check_floorplan_top: $failures checks failed"
  exit 1
}
proc edge {k side} {
  set box [dict get $::slices u_slice$k]
  $box $side
}

# Column
set column_ok 1
foreach k {0 1 2 3 4 5} {
  if {[edge $k xMin] != $strip} { set column_ok 0 }
}
check column_west [expr {$column_ok}] \
  [format "u_slice0 to u_slice5 with their west edge at the port strip's edge, %.3f um in" [microns $strip]]
set order_ok 1
foreach k {1 2 3 4 5} {
  if {[edge $k yMin] >= [edge [expr {$k - 1}] yMin]} { set order_ok 0 }
}
check column_order $order_ok "u_slice0 at the top to u_slice5 at the foot"
check quadrant_slices [expr {[edge 6 xMin] >= $notch_x && [edge 7 xMin] >= $notch_x && [edge 6 yMin] > [edge 7 yMin]
  && [edge 6 yMax] < $notch_y}] "u_slice6 above u_slice7 in the lower-right quadrant"

# Channels
# Each slice has a plain channel of 44 rows above it, and the vertical channel is as wide.
set gaps {}
foreach {lower upper} {1 0 2 1 3 2 4 3 5 4 7 6} {
  lappend gaps "u_slice$lower [expr {([edge $upper yMin] - [edge $lower yMax]) / double($row_height)}]"
}
lappend gaps "u_slice0 [expr {($die_height - [edge 0 yMax]) / double($row_height)}]"
set bad [lmap gap $gaps { if {[lindex $gap 1] == 44} continue; set gap }]
check horizontal_channels [expr {![llength $bad]}] "rows above each slice: [join $gaps {, }]"
set output_floor [expr {[edge 6 yMax] + $channel}]
check output_stage_channel [expr {$output_floor < $notch_y}] \
  [format "u_slice6 keeps 44 rows above it, the output stage spans %.3f to %.3f um" [microns $output_floor] [microns $notch_y]]
set vertical [expr {([edge 6 xMin] - [edge 4 xMax]) / double($row_height)}]
set beside_notch [expr {($notch_x - [edge 0 xMax]) / double($row_height)}]
check vertical_channel [expr {$vertical == 44 && $beside_notch == 44}] \
  "[format %.2f $vertical] rows beside u_slice6, [format %.2f $beside_notch] rows beside the notch"

# Grid phase
# The slice pitch is a whole number of M8 strap pitches, so every slice sees the straps at one phase.
set m8_starts {}
foreach box [[$block findNet VDD] getSWires] {
  foreach wire [$box getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} { lappend m8_starts [$wire yMin] }
  }
}
set m8_starts [lsort -integer -unique $m8_starts]
set m8_pitch 0
if {[llength $m8_starts] > 2} {
  set m8_pitch [expr {[lindex $m8_starts 1] - [lindex $m8_starts 0]}]
}
set slice_pitch [expr {[edge 4 yMin] - [edge 5 yMin]}]
set phases [lsort -unique [lmap k {0 1 2 3 4 5 6 7} {
  expr {$m8_pitch ? ([edge $k yMin] - [lindex $m8_starts 0]) % $m8_pitch : -1}
}]]
check slice_pitch [expr {$m8_pitch > 0 && $slice_pitch % $m8_pitch == 0}] \
  [format "slice pitch %.3f um, M8 strap pitch %.3f um" [microns $slice_pitch] [microns $m8_pitch]]
check grid_phase [expr {[llength $phases] == 1}] "M8 phases seen by the slices: [lmap phase $phases {microns $phase}]"

# Pins
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return "" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return ""
}
proc ports_like {pattern} {
  lmap bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }
}
proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 <= 0} { return left }
  if {$y0 <= 0} { return bottom }
  # Pins on the notch's edge stop up to 0.1 um short of it, clear of the router's obstruction over the notch.
  if {$y1 <= $::notch_y && $y1 >= $::notch_y - [ord::microns_to_dbu 0.1] && $x0 >= $::notch_x} { return notch }
  return other
}

set wrong {}
set link_rows {}
for {set k 0} {$k < 8} {incr k} {
  set names [concat [list "link_valid\[$k\]" "link_sop\[$k\]" "link_credit\[$k\]"] \
    [lmap i [lsearch -all [lrepeat 64 x] x] { expr {"link_data\[[expr {64 * $k + $i}]\]"} }]]
  set low {}
  set high {}
  foreach name $names {
    set box [pin_box $name]
    if {$box eq "" || [edge_of $box] ne "left"} { lappend wrong $name; continue }
    lappend low [lindex $box 1]
    lappend high [lindex $box 3]
  }
  if {[llength $low]} { dict set link_rows $k [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]] }
}
check link_edge [expr {![llength $wrong]}] "[llength $wrong] link ports off the left edge [lrange $wrong 0 4]"
set beside {}
foreach k {0 1 2 3 4 5} {
  if {![dict exists $link_rows $k]} continue
  lassign [dict get $link_rows $k] low high
  if {$low < [edge $k yMin] || $high > [edge $k yMax]} { lappend beside u_slice$k }
}
check links_beside_slices [expr {![llength $beside]}] "links 0 to 5 beside their slices, misplaced: $beside"
set plane_order [expr {[dict size $link_rows] == 8}]
if {$plane_order} {
  set plane_a_low [tcl::mathfunc::min {*}[lmap k {0 1 2 3} { lindex [dict get $link_rows $k] 0 }]]
  foreach k {6 7} {
    lassign [dict get $link_rows $k] low high
    if {$high > $plane_a_low || $low < [lindex [dict get $link_rows 4] 1]} { set plane_order 0 }
  }
}
check link_order $plane_order "plane A above plane B, links 6 and 7 between links 3 and 4"

set wrong {}
foreach name [ports_like mapper_*] {
  if {[edge_of [pin_box $name]] ne "notch"} { lappend wrong $name }
}
check mapper_edge [expr {[llength [ports_like mapper_*]] && ![llength $wrong]}] \
  "[llength $wrong] of [llength [ports_like mapper_*]] mapper ports off the notch's horizontal inner edge [lrange $wrong 0 4]"

set wrong {}
set bottom [concat core_clk core_rst_n axil_rst_n [ports_like fabric_time*] [ports_like axil_*] \
  scan_en test_mode [ports_like scan_in*] [ports_like scan_out*]]
foreach name $bottom {
  if {[edge_of [pin_box $name]] ne "bottom"} { lappend wrong $name }
}
check bottom_edge [expr {![llength $wrong]}] "[llength $wrong] of [llength $bottom] ports off the bottom edge [lrange $wrong 0 4]"
lassign [pin_box core_clk] x0 y0 x1 y1
check clock_pin [expr {$x0 >= [edge 5 xMax] && $x1 <= [edge 7 xMin]}] \
  [format "core_clk at %.3f um, the vertical channel spans %.3f to %.3f um" \
    [microns [expr {($x0 + $x1) / 2}]] [microns [edge 5 xMax]] [microns [edge 7 xMin]]]

# Pin layers
set low_level [[$tech findLayer M2] getRoutingLevel]
set high_level [[$tech findLayer M7] getRoutingLevel]
set outside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set level [[$tech findLayer [lindex [pin_box [$bterm getName]] 4]] getRoutingLevel]
  if {$level < $low_level || $level > $high_level} { lappend outside [$bterm getName] }
}
check pin_layers [expr {![llength $outside]}] "[llength $outside] signal ports outside M2 to M7"

# Column link ports
# Each link and credit port of the column slices meets exactly one buffer, and that buffer's other pin meets
# exactly the slice's pin, so that each port sees one cell of the top and each slice pin one driver or load.
proc buffer_only {net} {
  set pins [$net getITerms]
  if {[llength $pins] != 1 || [llength [$net getBTerms]] != 1} { return "" }
  set inst [[lindex $pins 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { return "" }
  return $inst
}
set column_ports 0
set unbuffered {}
for {set k 0} {$k < 6} {incr k} {
  foreach iterm [[$block findInst u_slice$k] getITerms] {
    if {![string match link_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    incr column_ports
    set inner [$iterm getNet]
    set slice_side [lmap pin [$inner getITerms] { expr {$pin eq $iterm ? [continue] : $pin} }]
    set buffer [expr {[llength $slice_side] == 1 ? [[lindex $slice_side 0] getInst] : ""}]
    if {$buffer eq "" || [llength [$inner getBTerms]] || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
      lappend unbuffered "u_slice$k/[[$iterm getMTerm] getName]"
      continue
    }
    set buffer_pin [[[lindex $slice_side 0] getMTerm] getName]
    set other [[$buffer findITerm [expr {$buffer_pin eq "A" ? "Y" : "A"}]] getNet]
    if {$other eq "NULL" || [buffer_only $other] ne $buffer} {
      lappend unbuffered "u_slice$k/[[$iterm getMTerm] getName]"
    }
  }
}
check slice_port_nets [expr {$column_ports == 402 && ![llength $unbuffered]}] \
  "$column_ports column link and credit pins, [llength $unbuffered] without exactly one buffer to their port [lrange $unbuffered 0 4]"

# Scan chains
# Each chain is followed from scan_in through SI and QN of its flops to scan_out. The divider's toggle
# flop must stay off every chain, and no chain may end on a flop that an asynchronous reset port feeds.
# The reset ports may reach their flops through a port buffer.
proc data_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend loads {*}[data_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$pin getMTerm] getName] eq "D"} {
      lappend loads [$inst getName]
    }
  }
  return $loads
}
set first_stages {}
foreach port {core_rst_n axil_rst_n} {
  set found [data_loads [[$block findBTerm $port] getNet]]
  check reset_first_stage_$port [expr {[llength $found] > 0}] "$port reaches the D pin of [llength $found] flops"
  lappend first_stages {*}$found
}
# Repair puts buffers and inverter pairs on the chain, so a net is followed through them to the next SI
# pins and ports.
proc scan_sinks {net} {
  set flops {}
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[[$pin getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [scan_sinks $output] more_flops more_ports
        lappend flops {*}$more_flops
        lappend ports {*}$more_ports
      }
    }
  }
  list $flops $ports
}

set on_chain {}
for {set index 32} {$index < 36} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set fault ""
  set last ""
  while {$fault eq ""} {
    lassign [scan_sinks $net] next ports
    if {"scan_out\[$index\]" in $ports} break
    if {[llength $next] != 1} {
      set fault "[llength $next] SI pins after $length flops, on net [$net getName]"
      break
    }
    set inst [lindex $next 0]
    set last [$inst getName]
    if {[dict exists $on_chain $last]} {
      set fault "$last is reached twice"
      break
    }
    dict set on_chain $last $index
    if {[string match *u_divider?divided* $last]} { set fault "the divider flop $last is on it" }
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { set fault "$last drives nothing" }
  }
  if {$fault eq "" && $last in $first_stages} { set fault "it ends on the synchronizer flop $last" }
  check "scan_chain $index" [expr {$fault eq "" && $length > 0}] \
    [expr {$fault eq "" ? "$length flops from scan_in\[$index\] to scan_out\[$index\]" : $fault}]
}
set scan_flops 0
set divider_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
  if {[string match *u_divider?divided* [$inst getName]]} { incr divider_flops }
}
check scan_cover [expr {[dict size $on_chain] == $scan_flops && $divider_flops == 1}] \
  "[dict size $on_chain] of $scan_flops scan flops on the chains, $divider_flops divider flop found"

if {$failures} {
  puts "check_floorplan_top: $failures checks failed"
  exit 1
}
puts "check_floorplan_top: all checks passed"

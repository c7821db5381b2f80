# Top pins, by edge

set pin_depth 240
set m7_pitch 64

proc port_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  return ""
}

proc iterm_box {iterm} {
  set box [$iterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc place_at {port layer x y width height} {
  place_pin -pin_name $port -layer $layer -location [microns [list $x $y]] \
    -pin_size [microns [list $width $height]] -placed_status
}

# Column links
# Each link pin sits on the die's left edge level with its slice's west pin, on the same M4 track, with the
# port strip between them.
for {set k 0} {$k < 6} {incr k} {
  set inst [$block findInst u_slice$k]
  foreach iterm [$inst getITerms] {
    if {![string match link_* [[$iterm getMTerm] getName]]} continue
    set port [port_of $iterm]
    if {$port eq ""} continue
    lassign [iterm_box $iterm] x0 y0 x1 y1
    place_at $port M4 [expr {$pin_depth / 2}] [expr {($y0 + $y1) / 2}] $pin_depth [expr {$y1 - $y0}]
  }
}

# Quadrant links
# Links of u_slice6 and u_slice7 enter through the channel above u_slice4, below plane A's links, slice 6 in
# the upper half. Pins alternate between M4 and M6 to fit 134 of them in 44 rows.
set channel_bottom [expr {[[[$block findInst u_slice4] getBBox] yMax] + 2 * $row_height}]
set channel_top [expr {[[[$block findInst u_slice3] getBBox] yMin] - 2 * $row_height}]
set half_height [expr {($channel_top - $channel_bottom) / 2}]
foreach k {6 7} top [list $channel_top [expr {$channel_top - $half_height}]] {
  set ordered {}
  foreach iterm [[$block findInst u_slice$k] getITerms] {
    if {![string match link_* [[$iterm getMTerm] getName]]} continue
    set port [port_of $iterm]
    if {$port ne ""} { lappend ordered [list $port [lindex [iterm_box $iterm] 1]] }
  }
  set ordered [lsort -integer -decreasing -index 1 $ordered]
  set step [expr {$half_height / [llength $ordered]}]
  set i 0
  foreach pair $ordered {
    set layer [expr {$i % 2 ? "M6" : "M4"}]
    set thickness [expr {$layer eq "M6" ? 32 : 24}]
    # On the layer's own track, since both layers route only on their grid in their own direction
    lassign [expr {$layer eq "M6" ? {16 64} : {12 48}}] track_offset track_pitch
    set y [expr {$top - int(($i + 0.5) * $step)}]
    set y [expr {$track_offset + $track_pitch * round(double($y - $track_offset) / $track_pitch)}]
    place_at [lindex $pair 0] $layer [expr {$pin_depth / 2}] $y $pin_depth $thickness
    incr i
  }
}

# Free M7 tracks along a horizontal edge, clear of supply straps that reach it
proc free_m7_tracks {y x_from x_to step} {
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        if {[$box yMin] <= $y && $y <= [$box yMax]} {
          lappend blocked [list [expr {[$box xMin] - 200}] [expr {[$box xMax] + 200}]]
        }
      }
    }
  }
  set tracks {}
  set first [expr {16 + $::m7_pitch * (($x_from - 16) / $::m7_pitch + 1)}]
  for {set x $first} {$x < $x_to} {incr x $step} {
    set clear 1
    foreach range $blocked {
      if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} { set clear 0; break }
    }
    if {$clear} { lappend tracks $x }
  }
  return $tracks
}

proc bits_of {pattern} {
  lsort -dictionary [lmap bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]
}

# Mapper
# The mapper pins run along the notch's horizontal inner edge, above the output stage.
set mapper [concat [bits_of mapper_valid] [bits_of mapper_ready] [bits_of mapper_last] \
  [bits_of {mapper_header*}] [bits_of {mapper_data*}]]
set tracks [free_m7_tracks $notch_y [expr {$notch_x + 4000}] [expr {$die_width - 4000}] [expr {4 * $m7_pitch}]]
if {[llength $tracks] < [llength $mapper]} {
  error "the notch edge has [llength $tracks] free M7 tracks for [llength $mapper] mapper pins"
}
set spread [expr {[llength $tracks] / [llength $mapper]}]
# Each pin stops 0.1 um short of the edge: the router treats the notch as an obstruction, and a pin that
# touches it counts as a short and breaks M7's end-of-line spacing.
set mapper_setback 100
foreach port $mapper i [lsearch -all $mapper *] {
  place_at $port M7 [lindex $tracks [expr {$i * $spread}]] [expr {$notch_y - $mapper_setback - $pin_depth / 2}] \
    32 $pin_depth
}

# Clock
# core_clk enters at the foot of the vertical channel, where the top's tree starts.
set channel_middle [expr {$notch_x - $channel / 2}]
set clock_x [expr {16 + $m7_pitch * (($channel_middle - 16) / $m7_pitch)}]
place_at core_clk M7 $clock_x [expr {$pin_depth / 2}] 32 $pin_depth

# Bottom edge
# Fabric time, resets, registers and test come up over u_slice7 and u_slice6 on M7, between the slices'
# M7 supply straps.
set bottom [concat [bits_of {fabric_time*}] core_rst_n axil_rst_n axil_clk_out axil_rst_n_out \
  [bits_of {axil_aw*}] [bits_of {axil_w*}] [bits_of {axil_b*}] [bits_of {axil_ar*}] \
  axil_rvalid axil_rready [bits_of {axil_rdata*}] [bits_of {axil_rresp*}] \
  scan_en test_mode [bits_of {scan_in*}] [bits_of {scan_out*}]]
set tracks [free_m7_tracks 0 [expr {$notch_x + 2000}] [expr {$die_width - 2000}] [expr {3 * $m7_pitch}]]
if {[llength $tracks] < [llength $bottom]} {
  error "the bottom edge has [llength $tracks] free M7 tracks for [llength $bottom] pins"
}
set spread [expr {[llength $tracks] / [llength $bottom]}]
foreach port $bottom i [lsearch -all $bottom *] {
  place_at $port M7 [lindex $tracks [expr {$i * $spread}]] [expr {$pin_depth / 2}] 32 $pin_depth
}

# Every port placed
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$bterm getFirstPinPlacementStatus] ne "UNPLACED"} continue
  $bterm getName
}]
if {[llength $unplaced]} { error "ports without a place: [lrange $unplaced 0 9]" }

# Top floorplan

set build_dir $::env(BUILD_DIR)
set views_dir $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

source flow/common/platform.tcl
source flow/common/scan.tcl
read_lef $views_dir/link_slice.lef
read_liberty $views_dir/link_slice_$corner.lib
read_verilog $::env(NETLIST)
link_design egress_merger
read_sdc constraints/egress_merger.sdc

# Sizes in database units, from the site and the slice abstract
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} { set site $found }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set slice_master [$db findMaster link_slice]
set slice_rows [expr {int(ceil(double([$slice_master getHeight]) / $row_height))}]
set slice_sites [expr {int(ceil(double([$slice_master getWidth]) / $site_width))}]

# Every plain channel is 44 rows, and the vertical channel has the same width. A strip of 72 sites along the
# left edge holds the buffers of the column's link ports, so the column stands that far in.
set channel [expr {44 * $row_height}]
set slice_pitch [expr {$slice_rows * $row_height + $channel}]
set half_width [expr {$slice_sites * $site_width + $channel}]
set port_strip [expr {72 * $site_width}]
set notch_x [expr {$port_strip + $half_width}]
set die_width [expr {$notch_x + $half_width}]
set die_height [expr {6 * $slice_pitch}]
set notch_y [expr {3 * $slice_pitch}]

proc microns {values} {
  lmap value $values { expr {double($value) / $::dbu} }
}

# L outline
# The upper-right quarter is left out of the die, which keeps it clear on every layer.
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
initialize_floorplan -die_area [microns $outline] -core_area [microns $outline] -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

# Rows on the outline
# A row on the die's bottom or top edge, or just under the notch, would have half a rail outside the die.
# Those rows go, and the one under the notch ends at the vertical channel.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_height} {
    odb::dbRow_destroy $row
  } elseif {[$box yMax] == $notch_y && [$box xMax] > $notch_x} {
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL \
      [expr {($notch_x - [$box xMin]) / $site_width}] $site_width
  }
}

# Slices
# The column holds u_slice0 at the top to u_slice5 at the foot, and the lower-right quadrant holds u_slice6
# above u_slice7. Each slice has a channel above its north edge.
for {set k 0} {$k < 6} {incr k} {
  set y [expr {(5 - $k) * $slice_pitch}]
  place_macro -macro_name u_slice$k -location [microns [list $port_strip $y]] -orientation R0 -exact
}
place_macro -macro_name u_slice6 -location [microns [list $notch_x $slice_pitch]] -orientation R0 -exact
place_macro -macro_name u_slice7 -location [microns [list $notch_x 0]] -orientation R0 -exact

# Return junction
# Synthesis flattens the chained return OR into two gates a bit, a first one whose output feeds the
# second, and it picks the slices of each freely. The first gate gets u_slice0 to u_slice3 instead, which
# the OR allows, and is then split into a chain of OR2 gates, one in each channel of the upper column:
# u_slice0 with u_slice1 above u_slice1, that with u_slice2 above u_slice2, and that with u_slice3 above
# u_slice3. Every column slice then carries one return bus on M7 and only the last gates' bus runs on to
# the output stage. Timing pulls the gates east, so each keeps to one of eight strips of the pin span in
# its channel.
set return_low [$slice_master getWidth]
set return_high 0
foreach mterm [$slice_master getMTerms] {
  if {![string match return_* [$mterm getName]]} continue
  set return_low [expr {min($return_low, [[$mterm getBBox] xMin])}]
  set return_high [expr {max($return_high, [[$mterm getBBox] xMax])}]
}
set strip_width [expr {($return_high - $return_low + 7) / 8}]
set junction_master [$db findMaster OR2x2_ASAP7_75t_L]

set strips {}
foreach k {1 2 3} {
  set channel_floor [expr {(5 - $k) * $slice_pitch + $slice_rows * $row_height}]
  set row_of_strips {}
  for {set i 0} {$i < 8} {incr i} {
    set strip [odb::dbRegion_create $block return_junction_${k}_$i]
    set strip_low [expr {$port_strip + $return_low + $i * $strip_width}]
    odb::dbBox_create $strip $strip_low $channel_floor [expr {min($strip_low + $strip_width, $port_strip + $return_high)}] \
      [expr {$channel_floor + $channel}]
    $strip setRegionType INCLUSIVE
    lappend row_of_strips $strip
  }
  dict set strips $k $row_of_strips
}

proc junction_gate {name inputs output strip x y} {
  set gate [odb::dbInst_create $::block $::junction_master $name]
  foreach pin {A B} net $inputs {
    [$gate findITerm $pin] connect $net
  }
  [$gate findITerm Y] connect $output
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $strip addInst $gate
  return $gate
}

set junction_gates 0
foreach mterm [$slice_master getMTerms] {
  set pin [$mterm getName]
  if {![string match return_* $pin] || [$mterm getIoType] ne "OUTPUT"} continue
  set gate_of {}
  for {set k 0} {$k < 8} {incr k} {
    set loads [lmap load [[[[$block findInst u_slice$k] findITerm $pin] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load
    }]
    if {[llength $loads] != 1} {
      error "floorplan: $pin of u_slice$k has [llength $loads] loads, the return OR expects one"
    }
    dict set gate_of $k [lindex $loads 0]
  }
  set gates [lsort -unique [lmap {k load} $gate_of { [$load getInst] getName }]]
  if {[llength $gates] != 2} {
    error "floorplan: the return OR of $pin spans [llength $gates] gates: $gates"
  }
  lassign [lmap name $gates { $block findInst $name }] first second
  if {[$first findITerm Y] eq "NULL" || [$second findITerm Y] eq "NULL"} {
    error "floorplan: the return OR of $pin has a gate without an output Y: $gates"
  }
  if {[[$second findITerm Y] getNet] in [lmap load [$first getITerms] { $load getNet }]} {
    lassign [list $second $first] first second
  }
  if {[[$first findITerm Y] getNet] ni [lmap load [$second getITerms] { $load getNet }]} {
    error "floorplan: the return OR of $pin is not two chained gates: $gates"
  }
  if {![string match OR4* [[$first getMaster] getName]]} {
    error "floorplan: the first gate of the return OR of $pin is [[$first getMaster] getName], not an OR4"
  }

  set upper [lsort -integer [dict keys [dict filter $gate_of script {k load} { expr {[$load getInst] eq $first} }]]]
  set wanted [lrange {0 1 2 3 4 5 6 7} 0 [llength $upper]-1]
  set moving_up [lmap k [dict keys $gate_of] { if {$k in $wanted && $k ni $upper} { set k } else continue }]
  set moving_down [lmap k $upper { if {$k ni $wanted} { set k } else continue }]
  foreach up $moving_up down $moving_down {
    set up_pin [dict get $gate_of $up]
    set down_pin [dict get $gate_of $down]
    set up_net [$up_pin getNet]
    set down_net [$down_pin getNet]
    $up_pin disconnect
    $down_pin disconnect
    $up_pin connect $down_net
    $down_pin connect $up_net
  }

  # Chain of OR2 gates in place of the OR4
  set bus {}
  for {set k 0} {$k < 4} {incr k} {
    lappend bus [[[$block findInst u_slice$k] findITerm $pin] getNet]
  }
  set output [[$first findITerm Y] getNet]
  odb::dbInst_destroy $first
  set strip_index [expr {([[$mterm getBBox] xMin] - $return_low) / $strip_width}]
  set x [expr {$port_strip + [[$mterm getBBox] xMin] - [$site getWidth] * 4}]
  set chained [lindex $bus 0]
  foreach k {1 2 3} {
    if {$k < 3} {
      set junction_net [odb::dbNet_create $block return_junction_${k}_$junction_gates]
    } else {
      set junction_net $output
    }
    set y [expr {(5 - $k) * $slice_pitch + $slice_rows * $row_height + $channel / 2}]
    junction_gate return_junction_${k}_$junction_gates [list $chained [lindex $bus $k]] $junction_net \
      [lindex [dict get $strips $k] $strip_index] $x [expr {$y - $y % $row_height}]
    set chained $junction_net
  }
  incr junction_gates
}
puts "floorplan: $junction_gates return bits chained over u_slice0 to u_slice3"

# Vertical channel
# The vertical channel carries wires only, but for the rows beside u_slice3, which join the output stage.
# Buffers beside the upper column would pull the long bundles of u_slice0 to u_slice2 off M7 and into the
# channel, and the ports under u_slice7 would get buffers that no horizontal wire reaches across the slice.
# Rows beside a slice keep only the port strip, and the horizontal channels' rows above the notch end at the
# column.
set column_east [expr {$port_strip + $slice_sites * $site_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set band [expr {[$box yMin] / $slice_pitch}]
  set name [$row getName]
  set orient [$row getOrient]
  if {$band != 2 && [$box yMax] <= $band * $slice_pitch + $slice_rows * $row_height} {
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site 0 [$box yMin] $orient HORIZONTAL \
      [expr {$port_strip / $site_width}] $site_width
  } elseif {[$box yMin] >= $notch_y} {
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL \
      [expr {($column_east - [$box xMin]) / $site_width}] $site_width
  }
}

# Rows and taps
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

source flow/top/power.tcl
source flow/top/pins.tcl

# Column port buffers
# Each link and credit port of the column meets one buffer in the strip, in the row of its slice pin, and that
# buffer alone meets the slice pin. They are fixed here, on free sites between the row's end caps.
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set buffer_width [$port_buffer_master getWidth]
set row_orient {}
set row_end {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] != 0 || [$box xMax] > $port_strip} continue
  dict set row_orient [$box yMin] [$row getOrient]
  dict set row_end [$box yMin] [$box xMax]
}
set first_free [expr {2 * $site_width}]
set taken {}
set column_buffers 0
for {set k 0} {$k < 6} {incr k} {
  foreach iterm [[$block findInst u_slice$k] getITerms] {
    if {![string match link_* [[$iterm getMTerm] getName]]} continue
    set port [port_of $iterm]
    if {$port eq ""} continue
    set outer [$iterm getNet]
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    $iterm disconnect
    $iterm connect $inner
    if {[$iterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $outer
    } else {
      [$buffer findITerm A] connect $outer
      [$buffer findITerm Y] connect $inner
    }
    set pin_y [[$iterm getBBox] yCenter]
    set row_y [expr {$pin_y - $pin_y % $row_height}]
    if {![dict exists $row_orient $row_y]} {
      error "floorplan: no strip row beside $port at [microns $pin_y] um"
    }
    set x [expr {$first_free + [dict get [dict incr taken $row_y] $row_y] * $buffer_width - $buffer_width}]
    if {$x + $buffer_width > [dict get $row_end $row_y] - 2 * $site_width} {
      error "floorplan: the strip row at [microns $row_y] um has no room for the buffer of $port"
    }
    $buffer setOrient [dict get $row_orient $row_y]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    incr column_buffers
  }
}
puts "floorplan: $column_buffers column link and credit ports buffered in the strip"

# Scan flops
# The divider's toggle flop clocks the register domain, so it keeps its plain flop and stays off the chains.
set divider [lmap cell [get_cells -hierarchical *u_divider?divided*] { get_full_name $cell }]
if {[llength $divider] != 1} {
  error "floorplan: expected one divider flop, found [llength $divider]: $divider"
}
swap_scan_flops $block scan_en $divider
global_connect

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def

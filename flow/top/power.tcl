# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh pitches
# The M8 pitch divides the slice pitch, so that all eight slices see the straps at one phase. The M9 pitch
# divides the width of the column and vertical channel, so the lower-right quadrant repeats the column.
proc even_pitch {length} {
  set best 0
  for {set n 1} {$n <= 40} {incr n} {
    if {$length % $n == 0 && abs($length / $n - 10000) < abs($best - 10000)} { set best [expr {$length / $n}] }
  }
  if {$best < 6000 || $best > 14000} { error "no strap pitch near 10 um divides [expr {$length / 1000.0}] um" }
  return $best
}
set m8_pitch [even_pitch $slice_pitch]
set m9_pitch [even_pitch $half_width]
set mesh_width 1600

# Both M8 straps of a pitch fall inside every horizontal channel, where the channel's M5 straps drop onto
# them. pdngen takes the offset to the first strap's centre line.
set slice_top [expr {$slice_rows * $row_height}]
set m8_offset [expr {($slice_top + 600 + $mesh_width / 2) % $m8_pitch}]
set m9_offset [expr {($port_strip + $half_width / 2) % $m9_pitch}]
# A first strap closer to the edge than its own width would stick out of the die.
if {$m8_offset < $mesh_width} { incr m8_offset $m8_pitch }
if {$m9_offset < $mesh_width} { incr m9_offset $m9_pitch }

# Top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps keep clear of the slice grid's M7 straps, at 2.0 and 7.4 um in each slice, in the column
# and in the lower-right quadrant alike, which the 44-row vertical channel sets 1.08 um off the M5 pitch.
# At 1.2 um from the column's edge their via stacks met those straps' vias over u_slice6 and u_slice7.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset [microns [expr {$port_strip + 200}]]
# The port strip's rows beside the column have no other feed, so they get a strap of each supply of their
# own. Spread over the whole pitch instead, with the straps 1.08 um apart, the pattern put both straps of a
# pitch at the mouth of the channel above u_slice4, where the router then left 24 spacing faults.
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 5.4 -offset 0.8 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 5.4 -offset 2.0 -number_of_straps 1 -nets VSS
add_pdn_stripe -grid top -layer M8 -width [microns $mesh_width] \
  -spacing [microns [expr {$m8_pitch / 2 - $mesh_width}]] -pitch [microns $m8_pitch] -offset [microns $m8_offset]
add_pdn_stripe -grid top -layer M9 -width [microns $mesh_width] \
  -spacing [microns [expr {$m9_pitch / 2 - $mesh_width}]] -pitch [microns $m9_pitch] -offset [microns $m9_offset]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Above M5 the default via arrays break the kit's cut spacing, so these get a wider cut pitch.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
define_pdn_grid -name slices -voltage_domains CORE -macro -cells link_slice -orient R0 -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078

pdngen

# Strap ends
# pdngen runs the M9 straps 9 nm past the outline, so they are cut back to it.
proc inside_die {box} {
  list [$box xMin] [expr {max([$box yMin], 0)}] [$box xMax] [expr {min([$box yMax], $::die_height)}]
}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box yMin] >= 0 && [$box yMax] <= $die_height} continue
      odb::dbSBox_create $swire [$box getTechLayer] {*}[inside_die $box] STRIPE
      odb::dbSBox_destroy $box
    }
  }
}

# Supply pins
# pdngen makes a pin of every strap end on the outline. Only the M9 shapes stay, where the chip grid lands.
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend kept [list [$box getTechLayer] {*}[inside_die $box]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
  $bpin setPlacementStatus FIRM
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Feed points
# The chip grid meets the M9 straps at bumps on a checkerboard, VDD and VSS alternating. Each bump feeds
# the two straps of its net nearest its centre, and the points go to a file for the sign-off configuration.
set bump_x [expr {4 * $m9_pitch}]
set bump_y [expr {4 * $m8_pitch}]
set sources [open $build_dir/power_sources.toml w]
foreach net_name {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  set points {}
  for {set i 0} {($i + 0.5) * $bump_x < $die_width} {incr i} {
    for {set j 0} {($j + 0.5) * $bump_y < $die_height} {incr j} {
      if {($i + $j) % 2 != $parity} continue
      set x [expr {int(($i + 0.5) * $bump_x)}]
      set y [expr {int(($j + 0.5) * $bump_y)}]
      # A bump centred on the notch's edge would lie half outside the die.
      if {$x > $notch_x && $y >= $notch_y} continue
      set near {}
      foreach strap $straps {
        lassign $strap center low high
        if {$low <= $y && $y <= $high} { lappend near [list [expr {abs($center - $x)}] $center] }
      }
      foreach pick [lrange [lsort -integer -index 0 $near] 0 1] {
        lappend points [format {["M9", %.3f, %.3f]} {*}[microns [list [lindex $pick 1] $y]]]
      }
    }
  }
  puts $sources "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $sources

# Pin plan

# Ports of a list of names or patterns, buses in bit order
proc ports_of {block patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
      if {[string match $pattern $base]} {
        lappend matched [list $name $base [expr {$bit eq "" ? 0 : $bit}]]
      }
    }
    set matched [lsort -integer -index 2 $matched]
    foreach entry [lsort -index 1 $matched] {
      if {[lindex $entry 0] ni $found} {
        lappend found [lindex $entry 0]
      }
    }
  }
  return $found
}

# Spread pins evenly along one stretch of an edge
proc spread_pins {ports layer edge from to} {
  set height [ord::dbu_to_microns [[ord::get_db_core] dy]]
  set count [llength $ports]
  set step [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$edge eq "west"} {
      set location [list 0 $along]
    } else {
      set location [list $along $height]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set die_width [ord::dbu_to_microns [[ord::get_db_core] dx]]
set die_height [ord::dbu_to_microns [[ord::get_db_core] dy]]
set middle [expr {$die_width / 2}]
set edge_margin 2.0
set clock_gap 2.0

# West edge
set west [ports_of $block $west_pins]
spread_pins $west $west_pin_layer west $edge_margin [expr {$die_height - $edge_margin}]

# North edge
# The clock sits in the middle. Grants, offers and returns go east of it,
# towards the top's output stage, and the other ports west of it.
set north_east [ports_of $block {grant_* offer_* return_*}]
set taken [concat $west $north_east [list $clock_port]]
set north_west {}
foreach port [ports_of $block {scan_in scan_out scan_en test_mode rst_n fabric_time event_*}] {
  lappend north_west $port
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $taken && $name ni $north_west && [$bterm getSigType] eq "SIGNAL"} {
    lappend north_west $name
  }
}
spread_pins $north_west $north_pin_layer north $edge_margin [expr {$middle - $clock_gap}]
place_pin -pin_name $clock_port -layer $north_pin_layer -location [list $middle $die_height] -force_to_die_boundary
spread_pins $north_east $north_pin_layer north [expr {$middle + $clock_gap}] [expr {$die_width - $edge_margin}]

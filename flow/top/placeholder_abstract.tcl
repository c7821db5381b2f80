# Stand-in views of link_slice, for the top before the placed slice exists

set rtl_file [lindex $argv 0]
set output_dir [lindex $argv 1]
file mkdir $output_dir

# Planned size, in sites of 0.054 um and rows of 0.27 um
set width [expr {3334 * 0.054}]
set height [expr {289 * 0.27}]

# Ports
set ports {}
set source [open $rtl_file]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> way msb lsb name]} {
    if {$msb eq ""} { set msb -1; set lsb -1 }
    lappend ports [list $name $way $msb $lsb]
  }
}
close $source

proc bits {port} {
  lassign $port name way msb lsb
  if {$msb < 0} { return [list $name] }
  set names {}
  for {set i $lsb} {$i <= $msb} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# Pin sides
set west {}
set north {}
foreach port $ports {
  if {[string match link_* [lindex $port 0]]} {
    lappend west {*}[bits $port]
  } elseif {[lindex $port 0] ne "clk"} {
    lappend north {*}[bits $port]
  }
}
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle clk]

# Pin positions on the M4 and M5 track pitch
set pitch 0.048
set west_step [expr {$pitch * int(0.5 * $height / [llength $west] / $pitch)}]
set west_start [expr {$pitch * round((0.5 * $height - 0.5 * $west_step * [llength $west]) / $pitch) + 0.012}]
set north_step [expr {$pitch * int(0.9 * $width / [llength $north] / $pitch)}]
set north_start [expr {$pitch * round((0.5 * $width - 0.5 * $north_step * [llength $north]) / $pitch) + 0.012}]

set lef [open $output_dir/link_slice.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO link_slice"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN link_slice 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

foreach port $ports {
  foreach bit [bits $port] { set direction($bit) [string toupper [lindex $port 1]] }
}

set y $west_start
foreach name $west {
  puts $lef "  PIN $name\n    DIRECTION $direction($name) ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;"
  puts $lef [format "        RECT 0.000 %.3f 0.240 %.3f ;" $y [expr {$y + 0.024}]]
  puts $lef "    END\n  END $name"
  set y [expr {$y + $west_step}]
}
set x $north_start
foreach name $north {
  set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION $direction($name) ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x [expr {$height - 0.240}] [expr {$x + 0.024}] $height]
  puts $lef "    END\n  END $name"
  set x [expr {$x + $north_step}]
}

# Supply straps on M6, VDD and VSS alternating every 2.7 um
foreach {net use offset} {VDD POWER 1.215 VSS GROUND 2.565} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y + 0.288 < $height} {set y [expr {$y + 2.7}]} {
    puts $lef [format "        RECT 0.500 %.3f %.3f %.3f ;" $y [expr {$width - 0.500}] [expr {$y + 0.288}]]
  }
  puts $lef "    END\n  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef "  END\nEND link_slice\n\nEND LIBRARY"
close $lef

# Timing views: launch and capture at the slice's own registers, with an ideal clock
proc write_liberty {path ports corner voltage temperature clock_to_out setup hold width height} {
  set lib [open $path w]
  puts $lib "library (link_slice_$corner) \{"
  puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";"
  puts $lib "  capacitive_load_unit (1, ff);\n  leakage_power_unit : \"1pW\";\n  pulling_resistance_unit : \"1kohm\";"
  puts $lib "  nom_process : 1;\n  nom_voltage : $voltage;\n  nom_temperature : $temperature;"
  puts $lib "  operating_conditions (link_slice_$corner) \{ process : 1; voltage : $voltage; temperature : $temperature; \}"
  puts $lib "  default_operating_conditions : link_slice_$corner;"
  puts $lib "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"
  foreach key {input_threshold_pct output_threshold_pct} {
    puts $lib "  ${key}_rise : 50;\n  ${key}_fall : 50;"
  }
  puts $lib "  slew_lower_threshold_pct_rise : 10;\n  slew_upper_threshold_pct_rise : 90;"
  puts $lib "  slew_lower_threshold_pct_fall : 10;\n  slew_upper_threshold_pct_fall : 90;"
  puts $lib "  slew_derate_from_library : 1;"
  foreach port $ports {
    lassign $port name way msb lsb
    if {$msb >= 0} {
      set bus_width [expr {$msb - $lsb + 1}]
      puts $lib "  type (${name}_type) \{ base_type : array; data_type : bit; bit_width : $bus_width; bit_from : $msb; bit_to : $lsb; downto : true; \}"
    }
  }
  puts $lib "  cell (link_slice) \{"
  puts $lib [format "    area : %.3f;\n    is_macro_cell : true;\n    dont_touch : true;" [expr {$width * $height}]]
  puts $lib "    pg_pin (VDD) \{ voltage_name : VDD; pg_type : primary_power; \}"
  puts $lib "    pg_pin (VSS) \{ voltage_name : VSS; pg_type : primary_ground; \}"
  foreach port $ports {
    lassign $port name way msb lsb
    if {$msb >= 0} {
      puts $lib "    bus ($name) \{\n      bus_type : ${name}_type;"
    } else {
      puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $way;\n      related_power_pin : VDD;\n      related_ground_pin : VSS;"
    if {$name eq "clk"} {
      puts $lib "      clock : true;\n      capacitance : 2.0;"
    } elseif {$way eq "input"} {
      puts $lib "      capacitance : 0.6;"
      foreach {type value} [list setup_rising $setup hold_rising $hold] {
        puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : $type;"
        puts $lib "        rise_constraint (scalar) \{ values (\"$value\"); \}"
        puts $lib "        fall_constraint (scalar) \{ values (\"$value\"); \}\n      \}"
      }
    } else {
      puts $lib "      max_capacitance : 40;"
      puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;"
      puts $lib "        cell_rise (scalar) \{ values (\"$clock_to_out\"); \}"
      puts $lib "        cell_fall (scalar) \{ values (\"$clock_to_out\"); \}"
      puts $lib "        rise_transition (scalar) \{ values (\"20\"); \}"
      puts $lib "        fall_transition (scalar) \{ values (\"20\"); \}\n      \}"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}

foreach {corner voltage temperature clock_to_out setup hold} {
  SS 0.63 100 90 30 10
  TT 0.70 25 60 20 8
  FF 0.77 0 45 15 6
} {
  write_liberty $output_dir/link_slice_$corner.lib $ports $corner $voltage $temperature $clock_to_out $setup $hold $width $height
}

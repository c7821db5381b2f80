# Wire and cell delay of every stage of the clock trees, late rising edge, at one corner

source scripts/reports/flat_design.tcl
set rows_file $::env(STAGE_ROWS)

proc late_rise {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e20} {
    return ""
  }
  return $time
}

# A stage is a cell that takes a clock at an input pin and gives one at its output, timed from its
# latest clocked input (the clock mux has two). Registers and clock gates are left out.
set rows [open $rows_file w]
puts $rows [join {stage cell driver wire_delay cell_delay} "\t"]
set count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell is_sequential]} continue
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] != 1 || ![llength [get_property $outputs clocks]]} continue
  set output_time [late_rise $outputs]
  if {$output_time eq ""} continue
  set best ""
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {![llength [get_property $input clocks]]} continue
    set input_time [late_rise $input]
    if {$input_time eq ""} continue
    if {$best eq "" || $input_time > [lindex $best 1]} {
      set best [list $input $input_time]
    }
  }
  if {$best eq ""} continue
  lassign $best input input_time
  # The driver is found through the timing graph, which crosses the slice boundary.
  set drivers [lmap pin [get_fanin -to $input -flat -pin_levels 1] {
    if {[get_full_name $pin] eq [get_full_name $input]} continue
    set pin
  }]
  if {[llength $drivers] != 1} {
    error "clock_stages: [get_full_name $input] has [llength $drivers] drivers"
  }
  set driver_time [late_rise $drivers]
  if {$driver_time eq ""} continue
  puts $rows [join [list [get_full_name $cell] [get_property $cell ref_name] [get_full_name $drivers] \
    [format %.2f [expr {$input_time - $driver_time}]] [format %.2f [expr {$output_time - $input_time}]]] "\t"]
  incr count
}
close $rows
if {!$count} {
  error "clock_stages: no clock stage found"
}
puts "clock_stages: $count stages at $corner"

# Slack, start and arrivals of the worst path to every end near the worst, at one corner in one mode

source scripts/reports/flat_design.tcl
set rows_file $::env(ENDPOINT_ROWS)
set window [expr {[info exists ::env(ENDPOINT_WINDOW)] ? $::env(ENDPOINT_WINDOW) : 150}]

set rows [open $rows_file w]
puts $rows [join {side endpoint slack startpoint start_arrival arrival} "\t"]
foreach side {max min} {
  set worst [find_timing_paths -path_delay $side -sort_by_slack]
  if {![llength $worst]} {
    error "endpoint_slacks: no timed path on the $side side"
  }
  set limit [expr {[get_property [lindex $worst 0] slack] + $window}]

  # The arrival at the startpoint holds the launch clock's latency and the clock-to-output delay, or a
  # port's input delay. It is taken from the pin (earliest edge for hold, latest for setup), because the
  # timer's path points can't be read past about a thousand paths.
  set count 0
  foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 10000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    puts $rows [join [list $side [get_full_name [get_property $path endpoint]] \
      [format %.2f [get_property $path slack]] [get_full_name $start] \
      [format %.2f [get_property $start arrival_$side]] [format %.2f [get_property $path arrival]]] "\t"]
    incr count
  }
  puts [format "endpoint_slacks: %d ends on the %s side with slack up to %.1f ps" $count $side $limit]
}
close $rows

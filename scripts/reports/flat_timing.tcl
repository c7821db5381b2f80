# Flat timing of the assembled block at one corner in one mode

source scripts/reports/flat_design.tcl
set paths_file $::env(PATHS_REPORT)

set failures 0
proc figure {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $::mode $::corner: $detail"
  if {!$passed} {
    incr ::failures
  }
}

# Numbers from the timer's reports
proc reported {command} {
  with_output_to_variable text { eval $command }
  if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    error "flat_timing: no figure in the output of $command: $text"
  }
  return $value
}

proc failing_endpoints {side} {
  set count 0
  set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    if {[catch {get_property $pin $property} slack]} {
      error "flat_timing: no $property at [get_full_name $pin]"
    }
    if {$slack ne "" && $slack < 0} {
      incr count
    }
  }
  return $count
}

# Paths across the slice boundary
# A path is counted once it passes any port of a slice but clk.
proc data_ports {slice} {
  lmap pin [get_pins $slice/*] {
    if {[get_full_name $pin] eq "$slice/clk"} continue
    set pin
  }
}

proc worst_path {side args} {
  with_output_to_variable text {
    report_checks -path_delay $side {*}$args -format end -group_path_count 1 -digits 1
  }
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+).*\s(-?[0-9.]+)\s*(\(VIOLATED\)|\(MET\))?\s*$} $line -> endpoint slack] &&
        [string is double -strict $slack] && ![string match -* $endpoint]} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
      }
    }
  }
  return $worst
}

# Whole block
foreach {side name} {max setup min hold} {
  set worst [reported "report_worst_slack -$side -digits 1"]
  set total [reported "report_tns -$side -digits 1"]
  figure $name [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst at %s" \
    $worst $total [failing_endpoints $side] [lindex [worst_path $side] 1]]
}

set report [open $paths_file w]
foreach {side name} {max setup min hold} {
  with_output_to_variable path {
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
  puts $report "$name, whole block, $mode mode, $corner\n$path"
}
foreach slice $slices {
  set ports [data_ports $slice]
  foreach {side name} {max setup min hold} {
    set worst [worst_path $side -through $ports]
    if {$worst eq ""} {
      figure ${name}_across_$slice 0 "no timed path through its ports"
      continue
    }
    lassign $worst slack endpoint
    figure ${name}_across_$slice [expr {$slack >= 0}] [format "%.1f ps, ending at %s" $slack $endpoint]
    with_output_to_variable path {
      report_checks -path_delay $side -through $ports -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    puts $report "$name across $slice, $mode mode, $corner\n$path"
  }
}
close $report

if {$failures} {
  puts "flat_timing: $failures figures failed in $mode mode at $corner"
  exit 1
}
puts "flat_timing: every figure met in $mode mode at $corner"

# Checks and reports shared by the slice's stages

# Any warning while the SDC is read counts as a fault, since the usual one is a name that matches nothing.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  set warnings [regexp -all -line {^\[WARNING} $messages]
  if {$warnings} {
    error "$file: $warnings warnings while reading it"
  }
}

# The functional constraints hold scan_en at 0, and shift mode times it as a
# plain input. The flow leaves it free, so that repair also sees the hold
# paths of shift mode and gives scan_en a buffer tree.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Repair's view of the link inputs: link_hold_extra earlier than the SDC's
# minimum; "tighten_link_hold 0" puts the SDC's minimum back. Only repair
# reads the earlier arrival; reports and sign-off read the SDC.
proc tighten_link_hold {{extra ""}} {
  if {$extra eq ""} { set extra $::link_hold_extra }
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -min [expr {-$extra}] [get_ports {link_valid link_sop link_data[*]}]
}

# Supply pins left open
proc check_supplies {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are open: [lrange $open 0 4]"
  }
}

# Slack at every corner, to the log and to a report file
proc report_stage {stage file} {
  set report [open $file w]
  foreach corner $::timing_corners {
    foreach {side name} {-max setup -min hold} {
      set line [format "%s %s %s: worst %.1f ps, total %.1f ps" $stage $corner $name \
        [worst_slack $side -scene $corner] [total_negative_slack $side -scene $corner]]
      puts $line
      puts $report $line
    }
  }
  close $report
}

# Early and late clock arrival at each register and SRAM clock pin of one
# corner, as {pin early late} in ps
proc clock_pin_arrivals {corner} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend found [list [get_full_name $pin] $early $late]
    }
  }
  return $found
}

# Insertion of the registers and of each SRAM at every corner. The spread
# is that of the midpoints between early and late arrival, SRAMs included.
proc report_insertion {file} {
  set report [open $file w]
  foreach corner $::timing_corners {
    set low ""
    set high ""
    set sum 0.0
    set count 0
    set middles {}
    set srams {}
    foreach entry [clock_pin_arrivals $corner] {
      lassign $entry pin early late
      lappend middles [expr {($early + $late) / 2}]
      if {[string match */CLK $pin]} {
        set low [expr {$low eq "" ? $early : min($low, $early)}]
        set high [expr {$high eq "" ? $late : max($high, $late)}]
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
      } else {
        lappend srams [format "%s %s early %.1f late %.1f" $corner $pin $early $late]
      }
    }
    set middles [lsort -real $middles]
    set lines [list \
      [format "%s registers %d early %.1f late %.1f mean %.1f" $corner $count $low $high [expr {$sum / $count}]] \
      [format "%s spread %.1f (midpoints %.1f to %.1f)" $corner \
        [expr {[lindex $middles end] - [lindex $middles 0]}] [lindex $middles 0] [lindex $middles end]]]
    foreach line [concat $lines $srams] {
      puts "insertion: $line"
      puts $report $line
    }
  }
  close $report
}

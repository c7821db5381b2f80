# Checks that stop the top's flow

# Constraints
# Any warning while the SDC is read counts as a fault, since the usual one is a name that matches nothing.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  set warnings [regexp -all -line {^\[WARNING} $messages]
  if {$warnings} {
    error "$file: $warnings warnings while reading it"
  }
}

# Router hooks
# The router's own repair options live in the hooks file, which defines repair_failing_setup.
source $::env(REPAIR_HOOKS)

# Hold repair
# The HB delay cells give a hold buffer's delay in less area than BUFx2, whose chains made the top miss its
# hold buffer budget (10.76% of cell area). The platform bars every fractional drive, these with them, so they
# are freed for hold repair alone: on one tree, repair at a 10 ps margin took 386 um2 with them and 674 um2
# without.
proc repair_hold {args} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}

# Two kinds of object may be listed by check_setup: a port that carries a forwarded clock, which has no
# output delay, and an endpoint that is reached only from ports cut by a false path in this mode.
proc check_constrained {cut_ports} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set cut [lmap port [get_ports $cut_ports] { get_full_name $port }]
  with_output_to_variable report { check_setup -verbose }
  puts -nonewline $report
  set faults {}
  set exempt 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name] || $name in $clock_ports} continue
    set starts [lmap start [get_fanin -to $name -startpoints_only] { get_full_name $start }]
    set from_cut [llength $starts]
    foreach start $starts {
      if {$start ni $cut} { set from_cut 0 }
    }
    if {$from_cut} {
      incr exempt
    } else {
      lappend faults $name
    }
  }
  if {[llength $faults]} {
    error "check_setup: [llength $faults] unclocked, undelayed or unconstrained objects: [lrange $faults 0 4]"
  }
  puts "check_setup: $exempt endpoints reached only from [join $cut_ports { }]"
}

# Inner corner of the L outline
proc notch_corner {block} {
  set die [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
      return [list $x $y]
    }
  }
  error "the outline has no inner corner"
}

# Macros
# Every hardened block is fixed on the site grid, inside the L and clear of the other blocks.
proc check_macros {block} {
  set die [$block getDieArea]
  lassign [notch_corner $block] notch_x notch_y
  set site [[lindex [$block getRows] 0] getSite]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name leaves the die"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend faults "$name reaches into the notch"
    }
    if {([$box xMin] - [$die xMin]) % [$site getWidth] || ([$box yMin] - [$die yMin]) % [$site getHeight]} {
      lappend faults "$name is off the site grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {, }]"
  }
}

# Supplies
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

# Link nets of the column
# Each column link and credit port has its one buffer in the port strip, placed at the floorplan. Repair keeps
# off the buffer and both of its nets.
proc hold_column_links {block} {
  foreach inst [$block getInsts] {
    if {![string match port_buffer_link_* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    foreach pin {A Y} {
      set_dont_touch [get_nets [[[$inst findITerm $pin] getNet] getName]]
    }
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

# Early and late arrival of a clock at one pin, in ps, or {} where it has none
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Clock arrival across both levels
# A slice's registers and SRAMs see the arrival at its clk pin plus the latency that its own model gives.
# Each line gives the early and late arrival, 5% derates included, and the midpoints between them, which
# are the nominal insertion. The divider's flop is fed early on purpose and is left out of core_clk.
proc report_insertion {views_dir file} {
  set model $views_dir/link_slice_clock.tcl
  if {![file exists $model]} {
    error "report_insertion: no clock latency model of the slice in $model"
  }
  uplevel #0 [list source $model]
  set report [open $file w]
  foreach corner $::timing_corners {
    set lines {}
    foreach clock {core_clk axil_clk} {
      set low ""
      set high ""
      set middles {}
      foreach pin [all_registers -clock_pins -clock $clock] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock] || [string match *u_divider.* [$inst getName]]} continue
        set arrival [clock_arrival $pin $clock $corner]
        if {![llength $arrival]} continue
        lassign $arrival early late
        set low [expr {$low eq "" ? $early : min($low, $early)}]
        set high [expr {$high eq "" ? $late : max($high, $late)}]
        lappend middles [expr {($early + $late) / 2}]
      }
      if {![llength $middles]} {
        error "report_insertion: no register of $clock has an arrival at $corner"
      }
      set middles [lsort -real $middles]
      dict set range $clock [list $low $high [lindex $middles 0] [lindex $middles end]]
      lappend lines [format "%s %s registers %d early %.1f late %.1f, nominal %.1f to %.1f, mean %.1f" \
        $corner $clock [llength $middles] $low $high [lindex $middles 0] [lindex $middles end] \
        [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
    }
    lassign [dict get $range core_clk] all_low all_high middle_low middle_high
    set inner_mean [expr {($::link_slice_insertion($corner,min) + $::link_slice_insertion($corner,max)) / 2}]
    set inner_half [expr {($::link_slice_insertion($corner,max) - $::link_slice_insertion($corner,min)) / 2 / 1.05}]
    for {set k 0} {$k < 8} {incr k} {
      set arrival [clock_arrival [get_pins u_slice$k/clk] core_clk $corner]
      if {![llength $arrival]} {
        error "report_insertion: u_slice$k/clk has no core_clk arrival at $corner"
      }
      lassign $arrival early late
      set inner_low [expr {$early + $::link_slice_insertion($corner,min)}]
      set inner_high [expr {$late + $::link_slice_insertion($corner,max)}]
      set pin_middle [expr {($early + $late) / 2}]
      set nominal_low [expr {$pin_middle + $inner_mean - $inner_half}]
      set nominal_high [expr {$pin_middle + $inner_mean + $inner_half}]
      set all_low [expr {min($all_low, $inner_low)}]
      set all_high [expr {max($all_high, $inner_high)}]
      set middle_low [expr {min($middle_low, $nominal_low)}]
      set middle_high [expr {max($middle_high, $nominal_high)}]
      lappend lines [format "%s u_slice%d clk early %.1f late %.1f, inside %.1f to %.1f, nominal %.1f to %.1f" \
        $corner $k $early $late $inner_low $inner_high $nominal_low $nominal_high]
    }
    lassign [dict get $range axil_clk] axil_low axil_high axil_middle_low axil_middle_high
    lappend lines [format "%s both levels core_clk early %.1f late %.1f, nominal %.1f to %.1f, spread %.1f" \
      $corner $all_low $all_high $middle_low $middle_high [expr {$middle_high - $middle_low}]]
    lappend lines [format "%s axil_clk nominal %.1f to %.1f against core_clk %.1f to %.1f" $corner \
      $axil_middle_low $axil_middle_high $middle_low $middle_high]
    foreach line $lines {
      puts "insertion: $line"
      puts $report $line
    }
  }
  close $report
}

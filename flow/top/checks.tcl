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

# Macros
# Every hardened block is fixed on the site grid, inside the L and clear of the other blocks.
proc check_macros {block} {
  set die [$block getDieArea]
  set notch_x [expr {[$die xMin] + [$die dx] / 2}]
  set notch_y [expr {[$die yMin] + [$die dy] / 2}]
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

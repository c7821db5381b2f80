# Clock latency of a slice from its clk pin, read alike by the slice's model and by the top's clock report

# Rising arrival of a clock at a pin as {early late}, or {} where it has none. At a slice's clk pin, which
# is a hierarchical pin, the timer gives the arrival at the output of the cell that drives the pin.
proc rising_arrival {pin {clock core_clk}} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Latency from the clk pin, given the pin's arrival and each clock sink of the slice as {kind early late},
# kind being register or sram. The earliest early and latest late arrival count from the pin's early and
# late arrival, and the mean is that of the registers' midpoints less the pin's midpoint.
proc slice_latency {pin_arrival sinks} {
  lassign $pin_arrival pin_early pin_late
  set earlies {}
  set lates {}
  set sram_earlies {}
  set sram_lates {}
  set middles {}
  foreach sink $sinks {
    lassign $sink kind early late
    set early [expr {$early - $pin_early}]
    set late [expr {$late - $pin_late}]
    lappend earlies $early
    lappend lates $late
    if {$kind eq "sram"} {
      lappend sram_earlies $early
      lappend sram_lates $late
    } else {
      lappend middles [expr {($early + $late) / 2}]
    }
  }
  if {![llength $middles] || ![llength $sram_earlies]} {
    error "slice_latency: [llength $middles] register and [llength $sram_earlies] SRAM clock pins"
  }
  dict create \
    min [tcl::mathfunc::min {*}$earlies] \
    max [tcl::mathfunc::max {*}$lates] \
    mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
    sram_min [tcl::mathfunc::min {*}$sram_earlies] \
    sram_max [tcl::mathfunc::max {*}$sram_lates]
}

# Rising transition of the slice's clk net as {fastest slowest}, read at the net's loads inside the slice.
# The pin itself is no timing point: the timer gives it the slew at its driver's output, which hides a long
# wire between the driver and the pin.
proc slice_transition {slice} {
  set slews {}
  foreach pin [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input && is_hierarchical == 0"] {
    lappend slews [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]
  }
  if {![llength $slews]} {
    error "slice_transition: $slice/clk reaches no cell inside the slice"
  }
  list [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]
}

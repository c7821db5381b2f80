# Clock insertion and skew across both levels, arrival at each slice placement, and slice latency against its model

source scripts/reports/flat_design.tcl
source flow/slice/clock_latency.tcl
if {$clocks ne "propagated" || $mode ne "func"} {
  error "clock_report: needs propagated clocks in func mode, got $clocks clocks in $mode mode"
}
set table_file $::env(ARRIVAL_ROWS)

set failures 0
proc figure {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $::corner: $detail"
  if {!$passed} {
    incr ::failures
  }
}

# Limits in ps
set insertion_limit {core_clk 595 axil_clk 714}
set skew_limit 100

# Arrival of a clock's rising edge at a pin, midway between early and late, so that the 5% derates of
# both sides cancel. Both clocks rise at time 0, so this is the insertion from the core_clk port.
proc arrival {pin clock} {
  set times [rising_arrival $pin $clock]
  if {![llength $times]} {
    return ""
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# The timer does not always keep a hierarchical pin as a timing point (not on a net without a tree), so
# the earliest leaf pin on the slice's side of clk stands in for it there.
proc port_arrival {slice} {
  if {![catch {arrival [get_pins $slice/clk] core_clk} time]} {
    return $time
  }
  set times {}
  foreach pin [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input && is_hierarchical == 0"] {
    set time [arrival $pin core_clk]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::min {*}$times
}

proc level_of {name} {
  if {[regexp {^(u_slice[0-7])/} $name -> slice]} {
    return $slice
  }
  return top
}

# Clock sources
# A register that drives the cell on which a generated clock is defined (the divider's toggle flop,
# through its inverter) is no sink of the balanced tree. It is held to the insertion limit but left out
# of the skew.
proc source_registers {cell depth} {
  if {[get_property $cell is_sequential]} {
    return [list [get_full_name $cell]]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output && is_hierarchical == 0"] {
      lappend found {*}[source_registers [get_cells -of_objects $driver] [expr {$depth - 1}]]
    }
  }
  return $found
}

set source_cells {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} continue
    lappend source_cells {*}[source_registers [get_cells -of_objects $source] 4]
  }
}
puts "clock_report: clock sources $source_cells"

# Sinks
# Every register and SRAM clock pin of both levels, by clock, level and kind
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $pin_clocks]} {
    lappend unclocked $name
    continue
  }
  set kind [expr {[get_property $cell is_memory] ? "sram" : "register"}]
  if {[get_full_name $cell] in $source_cells} {
    set kind source
  }
  foreach clock $pin_clocks {
    if {![dict exists $insertion_limit $clock]} {
      error "clock_report: $name is clocked by $clock, which has no limit here"
    }
    set times [rising_arrival $pin $clock]
    if {![llength $times]} {
      lappend unclocked "$name ($clock falls there)"
      continue
    }
    lassign $times early late
    lappend sinks [list $clock [level_of $name] $kind [expr {($early + $late) / 2.0}] $name $early $late]
  }
}
figure clocked_sinks [expr {![llength $unclocked] && [llength $sinks]}] \
  "[llength $sinks] register and SRAM clock pins timed, [llength $unclocked] without a rising clock [lrange $unclocked 0 2]"

proc pick {list args} {
  set picked {}
  foreach sink $list {
    lassign $sink clock level kind
    set keep 1
    foreach {field value} $args {
      if {![string match $value [set $field]]} {
        set keep 0
      }
    }
    if {$keep} {
      lappend picked $sink
    }
  }
  return $picked
}

proc balanced {list} {
  concat [pick $list kind register] [pick $list kind sram]
}

proc spread {list} {
  set sorted [lsort -real -index 3 $list]
  list [lindex $sorted 0] [lindex $sorted end]
}

# Insertion and skew
dict for {clock limit} $insertion_limit {
  set all [pick $sinks clock $clock]
  if {![llength $all]} {
    figure insertion_$clock 0 "no sinks"
    continue
  }
  lassign [spread $all] first last
  figure insertion_$clock [expr {[lindex $last 3] <= $limit}] \
    [format "%.1f to %.1f ps over %d pins, latest %s, limit %d ps" \
      [lindex $first 3] [lindex $last 3] [llength $all] [lindex $last 4] $limit]

  lassign [spread [balanced $all]] first last
  set skew [expr {[lindex $last 3] - [lindex $first 3]}]
  figure skew_$clock [expr {$skew <= $skew_limit}] \
    [format "%.1f ps across both levels, from %s (%.1f) to %s (%.1f), limit %d ps" \
      $skew [lindex $first 4] [lindex $first 3] [lindex $last 4] [lindex $last 3] $skew_limit]
}

# The register domain lands inside the core domain's window
lassign [spread [balanced [pick $sinks clock core_clk]]] core_first core_last
lassign [spread [pick $sinks clock axil_clk]] axil_first axil_last
if {[llength $core_first] && [llength $axil_first]} {
  set joint [expr {max([lindex $core_last 3], [lindex $axil_last 3]) - min([lindex $core_first 3], [lindex $axil_first 3])}]
  figure skew_both_clocks [expr {$joint <= $skew_limit}] \
    [format "%.1f ps from the earliest to the latest sink of core_clk and axil_clk, limit %d ps" $joint $skew_limit]
}

# Worst hold slack by level
set hold {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e20} continue
  set level [level_of [get_full_name $pin]]
  if {![dict exists $hold $level] || $slack < [dict get $hold $level]} {
    dict set hold $level $slack
  }
}

# Arrival table, one row a level
# The slice's own latency is taken from its clk pin to its registers and SRAM clock pins.
set rows [open $table_file w]
puts $rows [join {corner level clk_pin sram_first sram_last register_first register_last inside_first inside_last hold_slack} "\t"]
foreach level [concat $slices top] {
  set port ""
  if {$level ne "top"} {
    set port [port_arrival $level]
    if {$port eq ""} {
      error "clock_report: no arrival at $level/clk"
    }
  }
  set row [list $corner $level [expr {$port eq "" ? "-" : [format %.1f $port]}]]
  foreach kind {sram register} {
    set found [pick $sinks clock core_clk level $level kind $kind]
    if {![llength $found]} {
      lappend row - -
      continue
    }
    lassign [spread $found] first last
    lappend row [format %.1f [lindex $first 3]] [format %.1f [lindex $last 3]]
  }
  set found [balanced [pick $sinks clock core_clk level $level]]
  if {$port eq "" || ![llength $found]} {
    lappend row - -
  } else {
    lassign [spread $found] first last
    set low [expr {[lindex $first 3] - $port}]
    set high [expr {[lindex $last 3] - $port}]
    lappend row [format %.1f $low] [format %.1f $high]
  }
  lappend row [expr {[dict exists $hold $level] ? [format %.1f [dict get $hold $level]] : "-"}]
  puts $rows [join $row "\t"]
}
close $rows

# Slice latency model
# Each placement is read as the model was made: earliest early and latest late arrival at the slice's
# registers and SRAM clock pins from the clk pin, on the slice's own extraction and the 5% derates of both
# levels' constraints, and the clk net's transition at its loads inside the slice.
# The model is the copy in the top's slice views unless SLICE_CLOCK_MODEL names another.
set model_file [expr {[info exists ::env(SLICE_CLOCK_MODEL)] ? $::env(SLICE_CLOCK_MODEL) : "build/top/slice_views/link_slice_clock.tcl"}]
set model_keys {min max transition_min transition_max parasitics}
if {[file readable $model_file]} {
  source $model_file
}
set missing {}
foreach key $model_keys {
  if {![info exists link_slice_insertion($corner,$key)]} {
    lappend missing $key
  }
}
if {[llength $missing]} {
  figure slice_model 0 "$model_file gives no [join $missing {, }] at $corner"
} else {
  lassign $link_slice_insertion($corner,parasitics) model_size model_spef
  figure slice_model_parasitics [expr {[file normalize $model_spef] eq [file normalize $slice_spef]
      && [file size $slice_spef] == $model_size}] \
    "slices read $slice_spef ([file size $slice_spef] bytes), the model $model_spef ($model_size bytes)"

  set model_low $link_slice_insertion($corner,min)
  set model_high $link_slice_insertion($corner,max)
  set model_fastest $link_slice_insertion($corner,transition_min)
  set model_slowest $link_slice_insertion($corner,transition_max)
  foreach slice $slices {
    set pin_arrival [rising_arrival [get_pins $slice/clk]]
    if {![llength $pin_arrival]} {
      figure latency_$slice 0 "no core_clk arrival at $slice/clk"
      continue
    }
    set inner {}
    foreach sink [balanced [pick $sinks clock core_clk level $slice]] {
      lappend inner [list [lindex $sink 2] [lindex $sink 5] [lindex $sink 6]]
    }
    if {[catch {slice_latency $pin_arrival $inner} latency]} {
      figure latency_$slice 0 $latency
      continue
    }
    figure latency_$slice [expr {[dict get $latency min] >= $model_low && [dict get $latency max] <= $model_high}] \
      [format "%.1f to %.1f ps from the clk pin (SRAMs %.1f to %.1f), model %.1f to %.1f ps" \
        [dict get $latency min] [dict get $latency max] [dict get $latency sram_min] [dict get $latency sram_max] \
        $model_low $model_high]

    set drivers [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $slice/clk]] \
        -filter "direction == output && is_hierarchical == 0"] {
      format "%s (%s)" [get_property [get_cells -of_objects $pin] ref_name] [get_full_name [get_cells -of_objects $pin]]
    }]
    lassign [slice_transition $slice] pin_fastest pin_slowest
    figure clk_transition_$slice [expr {$pin_fastest >= $model_fastest && $pin_slowest <= $model_slowest}] \
      [format "%.1f to %.1f ps on the clk net inside the slice, model %.1f to %.1f ps, driven by %s" \
        $pin_fastest $pin_slowest $model_fastest $model_slowest [join $drivers {, }]]
  }
}

foreach level [concat $slices top] {
  if {![dict exists $hold $level]} {
    figure hold_$level 0 "no hold checks found"
    continue
  }
  set slack [dict get $hold $level]
  figure hold_$level [expr {$slack >= 0}] [format "worst hold slack %.1f ps at the registers and SRAMs of %s" $slack $level]
}

if {$failures} {
  puts "clock_report: $failures figures failed at $corner"
  exit 1
}
puts "clock_report: every figure met at $corner"

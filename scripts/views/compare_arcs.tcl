# Arcs of the top's timing model against flat timing of its netlist in one mode at one corner

set corner $::env(CORNER)
set mode $::env(COMPARE_MODE)
set view [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set model_file $::env(BLOCK_LIB)
set_thread_count $::env(COMPARE_THREADS)

# An arc agrees within 1% of the delays it stands for, and never within less than 1 ps. A setup arc
# folds the data arrival, the capture clock's latency and the end's setup time, a clock-to-output arc
# is one delay.
set tolerance_ps 1.0
set tolerance_share 0.01

# Arcs compared: setup at inputs, and clock to output, late and early
# In shift, scan_in[0] and scan_out[0] reach u_slice0's chain and bit 32 the top's own.
if {$mode eq "func"} {
  set setup_ports {link_valid[6] fabric_time[7] axil_wdata[12]}
  set output_ports {link_credit[6] mapper_valid}
} else {
  set setup_ports {scan_en scan_in[0] scan_in[32] link_valid[6]}
  set output_ports {scan_out[0] scan_out[32]}
}

# Table points nearest these slews (ps) and this load (fF)
set clock_slew_aim 40
set data_slew_aim 40
set load_aim 23

set failures 0
proc figure {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $::view: $detail"
  if {!$passed} {
    incr ::failures
  }
}

# Liberty reading
proc closing_brace {text open} {
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "compare_arcs: unbalanced braces in $::model_file"
}

# Body of the first group that a header such as pin("name") opens after start, or empty
proc group_body {text header {start 0}} {
  set at [string first $header $text $start]
  if {$at < 0} {
    return ""
  }
  set open [string first "\{" $text $at]
  return [string range $text [expr {$open + 1}] [expr {[closing_brace $text $open] - 1}]]
}

proc numbers {quoted} {
  lmap value [split [string map {"\"" ""} $quoted] ","] { string trim $value }
}

proc template {name} {
  set body [group_body $::model_text "lu_table_template($name)"]
  if {$body eq ""} {
    error "compare_arcs: no template $name in $::model_file"
  }
  set axes {}
  foreach axis {1 2} {
    if {[regexp "variable_$axis : (\\w+);" $body -> variable] &&
        [regexp "index_$axis\\s*\\((\"\[^\"\]*\")\\)" $body -> values]} {
      dict set axes $variable [numbers $values]
    }
  }
  return [list [regexp -inline -all {variable_\d : \w+} $body] $axes]
}

# Timing groups of a pin as {type early table_name template values_rows}
proc pin_tables {pin} {
  set body [group_body $::model_text "pin(\"$pin\")"]
  if {$body eq ""} {
    return {}
  }
  set tables {}
  set start 0
  while {[set at [string first "timing()" $body $start]] >= 0} {
    set open [string first "\{" $body $at]
    set close [closing_brace $body $open]
    set group [string range $body $open $close]
    set start $close
    if {![regexp {related_pin : "core_clk";} $group] || ![regexp {timing_type : (\w+);} $group -> type]} continue
    set early [regexp {sdf_cond} $group]
    foreach {-> name template rows} [regexp -inline -all {(\w+)\((\w+)\) \{\s*values\(([^)]*)\);} $group] {
      lappend tables [list $type $early $name $template [lmap row [regexp -inline -all {"[^"]*"} $rows] { numbers $row }]]
    }
  }
  return $tables
}

proc nearest {values aim} {
  set best 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {abs([lindex $values $index] - $aim) < abs([lindex $values $best] - $aim)} {
      set best $index
    }
  }
  return $best
}

# Value of one table at the index points nearest the aims, with those points
proc table_point {table aims} {
  lassign $table type early name template rows
  lassign [template $template] variables axes
  set point {}
  set indices {}
  foreach variable [lmap entry $variables { lindex $entry 2 }] {
    set values [dict get $axes $variable]
    set index [nearest $values [dict get $aims $variable]]
    lappend indices $index
    dict set point $variable [lindex $values $index]
  }
  if {[llength $indices] == 1} {
    set value [lindex $rows 0 [lindex $indices 0]]
  } else {
    set value [lindex $rows [lindex $indices 0] [lindex $indices 1]]
  }
  return [list $value $point]
}

proc find_table {tables type early name} {
  foreach table $tables {
    lassign $table table_type table_early table_name
    if {$table_type eq $type && $table_early == $early && $table_name eq $name} {
      return $table
    }
  }
  return ""
}

set channel [open $model_file]
set model_text [read $channel]
close $channel

# Flat design
source flow/common/platform.tcl
read_lef $::env(SLICE_VIEWS)/link_slice.lef
read_liberty $::env(SLICE_VIEWS)/link_slice_$view.lib
read_verilog $::env(TOP_NETLIST)
link_design egress_merger
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(TOP_SDC) }
puts -nonewline $messages
if {[regexp -all -line {^\[WARNING} $messages]} {
  error "compare_arcs: warnings while reading $::env(TOP_SDC)"
}
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# The model counts no clock uncertainty, which the reader adds for its own clocks.
set_clock_uncertainty 0 [all_clocks]
set clock_port [get_ports core_clk]
suppress_message STA 3442

# Setup
# Each port is given zero delay against core_clk at the block's pin, as the model's arcs count from there.
# A setup arc then equals one core period less the flat slack, which also holds for the register ports,
# whose two-cycle relation the model folds into their arcs on core_clk.
set core_period [get_property [get_clocks core_clk] period]
foreach port_name $setup_ports {
  set tables [pin_tables $port_name]
  set port [get_ports $port_name]
  foreach {edge constraint} {rise rise_constraint fall fall_constraint} {
    set name "setup_${port_name}_$edge"
    set table [find_table $tables setup_rising 0 $constraint]
    if {$table eq ""} {
      figure $name 0 "no setup_rising $constraint on core_clk in the model"
      continue
    }
    lassign [table_point $table [dict create related_pin_transition $clock_slew_aim \
      constrained_pin_transition $data_slew_aim]] model point
    set_input_transition [dict get $point related_pin_transition] $clock_port
    set_input_transition [dict get $point constrained_pin_transition] $port
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock $port
    }
    set_input_delay 0 -clock core_clk $port
    set path [lindex [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1] 0]
    if {$path eq "" || ![$path is_check]} {
      figure $name 0 "no setup check from the port in flat timing"
      continue
    }
    set flat [expr {$core_period - [$path slack] * 1e12}]
    set difference [expr {$flat - $model}]
    set folded [expr {([$path data_arrival_time] + [$path target_clk_delay] + [$path margin]) * 1e12}]
    set allowed [expr {max($tolerance_ps, $tolerance_share * $folded)}]
    figure $name [expr {abs($difference) <= $allowed}] [format \
      "model %.2f ps, flat %.2f ps at %s, difference %.2f ps within %.2f, slews %s" \
      $model $flat [get_full_name [$path pin]] $difference $allowed $point]
  }
}

# Clock to output
# The model leaves derates to the session that reads it, so the flat arrival is taken without them. The
# load index counts the block's own net, which the pin's capacitance in the model gives.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port_name $output_ports {
  set tables [pin_tables $port_name]
  set port [get_ports $port_name]
  set pin_load ""
  regexp {capacitance : ([0-9.]+);} [group_body $model_text "pin(\"$port_name\")"] -> pin_load
  foreach {edge delay} {rise cell_rise fall cell_fall} {
    foreach {early side} {0 max 1 min} {
      set name "clock_to_${port_name}_${edge}_$side"
      set table [find_table $tables rising_edge $early $delay]
      if {$table eq "" || $pin_load eq ""} {
        figure $name 0 "no rising_edge $delay on core_clk in the model"
        continue
      }
      lassign [table_point $table [dict create input_net_transition $clock_slew_aim \
        total_output_net_capacitance $load_aim]] model point
      set_input_transition [dict get $point input_net_transition] $clock_port
      set_load [expr {[dict get $point total_output_net_capacitance] - $pin_load}] $port
      set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} {
        figure $name 0 "no path to the port in flat timing"
        continue
      }
      set flat [expr {[$path data_arrival_time] * 1e12}]
      set difference [expr {$flat - $model}]
      set allowed [expr {max($tolerance_ps, $tolerance_share * abs($model))}]
      figure $name [expr {abs($difference) <= $allowed}] [format \
        "model %.2f ps, flat %.2f ps from %s, difference %.2f ps within %.2f, point %s" \
        $model $flat [get_full_name [$path startpoint]] $difference $allowed $point]
    }
  }
}

if {$failures} {
  puts "compare_arcs: $failures arcs of $model_file disagree with flat timing in $mode at $corner"
  exit 1
}
puts "compare_arcs: every compared arc of $model_file agrees with flat timing in $mode at $corner"

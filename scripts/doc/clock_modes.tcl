# Clock insertion of both levels in one mode, with the register domain apart, and the forwarded clock's arrival

source scripts/reports/flat_design.tcl
source flow/slice/clock_latency.tcl
if {$clocks ne "propagated"} {
  error "clock_modes: needs propagated clocks, got $clocks clocks"
}
set rows_file $::env(CLOCK_ROWS)

proc middle {pin clock} {
  set times [rising_arrival $pin $clock]
  if {![llength $times]} {
    return ""
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Register domain
# Every register behind the register clock's mux, through buffers, inverters and clock gates. In shift the
# mux passes core_clk, so these registers are told apart by the tree and not by their clock.
set mux [get_cells -quiet u_clock_reset.u_axil_clock_mux.u_mux]
if {![llength $mux]} {
  error "clock_modes: no register clock mux u_clock_reset.u_axil_clock_mux.u_mux"
}
set domain {}
set seen {}
set frontier [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
        dict set domain [get_full_name $cell] 1
      }
    }
  }
  set frontier $next
}
if {![dict size $domain]} {
  error "clock_modes: the register clock's mux reaches no register"
}
puts "clock_modes: [dict size $domain] registers behind the register clock's mux"

# Clock sources
# The divider's toggle flop drives the cell that defines the register clock. It is no sink of the
# balanced tree and is reported alone.
set source_cells {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} continue
    set cell [get_cells -of_objects $source]
    for {set depth 0} {$depth < 4 && ![get_property $cell is_sequential]} {incr depth} {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output && is_hierarchical == 0"] 0]
      set cell [get_cells -of_objects $driver]
    }
    if {[get_property $cell is_sequential]} {
      lappend source_cells [get_full_name $cell]
    }
  }
}

# Sinks by clock, group and level
set rows {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set level [expr {[regexp {^u_slice[0-7]/} $cell_name] ? "slices" : "top"}]
  if {$cell_name in $source_cells} {
    set group source
  } elseif {[dict exists $domain $cell_name]} {
    set group domain
  } else {
    set group core
  }
  set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $pin_clocks]} {
    incr unclocked
    continue
  }
  foreach clock $pin_clocks {
    set time [middle $pin $clock]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    dict lappend rows [list $clock $group $level] [list $time [get_full_name $pin]]
  }
}
if {$unclocked} {
  error "clock_modes: $unclocked register clock pins without a rising clock"
}

set file [open $rows_file w]
puts $file [join {mode corner clock group level pins first last first_pin last_pin} "\t"]
dict for {key sinks} $rows {
  set sorted [lsort -real -index 0 $sinks]
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  puts $file [join [list $mode $corner {*}$key [llength $sinks] [format %.2f $first] [format %.2f $last] $first_pin $last_pin] "\t"]
}

# Forwarded register clock at its port
set port_clocks 0
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set time [middle [get_ports axil_clk_out] $clock]
  if {$time eq ""} continue
  puts $file [join [list $mode $corner $clock port top 1 [format %.2f $time] [format %.2f $time] axil_clk_out axil_clk_out] "\t"]
  incr port_clocks
}
close $file
if {!$port_clocks} {
  error "clock_modes: no clock arrives at axil_clk_out"
}
puts "clock_modes: rows written to $rows_file"

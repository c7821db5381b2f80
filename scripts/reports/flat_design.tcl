# Both levels linked for timing at one corner, each slice copy with its own parasitics

proc input_file {name} {
  if {![info exists ::env($name)]} {
    error "flat_design: $name is not set"
  }
  set file $::env($name)
  if {![file readable $file]} {
    error "flat_design: $name names $file, which can't be read"
  }
  return $file
}

set top_netlist [input_file TOP_NETLIST]
set slice_netlist [input_file SLICE_NETLIST]
set top_spef [input_file TOP_SPEF]
set slice_spef [input_file SLICE_SPEF]
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF TT}} {
  error "flat_design: CORNER must name SS, FF or TT"
}
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set clocks [expr {[info exists ::env(REPORT_CLOCKS)] ? $::env(REPORT_CLOCKS) : "propagated"}]
if {$mode ni {func shift} || $clocks ni {propagated ideal}} {
  error "flat_design: mode $mode and clocks $clocks, expected func or shift and propagated or ideal"
}

if {[info exists ::env(REPORT_THREADS)]} {
  set_thread_count $::env(REPORT_THREADS)
}
source flow/common/platform.tcl

# Netlists
# The top's netlist instantiates link_slice, which the slice's netlist defines, so both are read before
# the link. The hierarchy is kept for the slices' pins and for read_spef -path.
read_verilog $top_netlist
read_verilog $slice_netlist
link_design -hier egress_merger

# Linking with the hierarchy gives each copy a module of its own (link_slice_u_slice1 and so on), so the
# copies are found as the hierarchical cells at the top.
set slices [lsort -dictionary [lmap cell [get_cells -filter "is_hierarchical == 1" *] { get_full_name $cell }]]
set expected [lmap k {0 1 2 3 4 5 6 7} { string cat u_slice $k }]
if {$slices ne $expected} {
  error "flat_design: slice instances are \[$slices\], expected $expected"
}

# Parasitics
# A name in a file that matches nothing in the netlist is only a warning to the reader, so any warning
# fails here: the file belongs to another netlist.
with_output_to_variable spef_messages {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}
puts -nonewline $spef_messages
if {[regexp -all -line {^\[WARNING} $spef_messages]} {
  error "flat_design: warnings while reading the parasitics"
}

# A net without parasitics is a fault unless nothing loads it or it carries a constant (tie cells and
# the buffers behind them), which extraction and estimates leave out alike.
proc constant_driver {pin} {
  set cell [get_cells -of_objects $pin]
  if {[string match TIE* [get_property $cell ref_name]]} {
    return 1
  }
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    return 0
  }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output && is_hierarchical == 0"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        return 1
      }
    }
  }
  return 0
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set skipped 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set port [get_ports -quiet $name]
  set pin [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
  if {![llength $pin]} {
    lappend missing $name
    continue
  }
  set net [get_nets -of_objects $pin]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {![llength $loads] || (![llength $port] && [constant_driver $pin])} {
    incr skipped
    continue
  }
  lappend missing $name
}
if {[llength $missing]} {
  error "flat_design: [llength $missing] timed nets have no parasitics, for example [lrange $missing 0 4]"
}
puts "flat_design: every timed net annotated, $skipped constant or unloaded drivers without parasitics"

# Constraints
# The block's own constraints, read after the trees as sign-off reads them, so that port budgets count
# from the mean arrival at the registers of both levels.
set ::SIGNOFF_MODE $mode
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
with_output_to_variable sdc_messages { read_sdc constraints/egress_merger.sdc }
puts -nonewline $sdc_messages
# The mean arrival times the design while the file is read, which repeats the note on nets without
# parasitics (STA-3366) that was judged above.
if {[regexp -all -line {^\[WARNING (?!STA-3366)} $sdc_messages]} {
  error "flat_design: warnings while reading the constraints"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The SRAMs have a typical view only. The slice's own constraints derate them by 10%, and so do we.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# A test case may spoil the design here
if {[info exists ::env(REPORT_FAULT)]} {
  source $::env(REPORT_FAULT)
}

puts "flat_design: $top_netlist and $slice_netlist at $corner, $mode mode, $clocks clocks"

# Timing model, raw abstract and resolved constraints of one routed level, one corner a session

set level $::env(VIEW_LEVEL)
set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
set parasitics $::env(VIEW_SPEF)
set_thread_count $::env(VIEW_THREADS)

# Func views are named by corner alone, the other modes' by mode and corner
set view [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

source flow/common/platform.tcl

# The first line of each file names the step that wrote it
proc stamp {file open close} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string first "\n" $text]
  if {![string match "*generated-by:*" [string range $text 0 $first]]} {
    error "timing_view: $file does not begin with the writer's line"
  }
  set channel [open $file w]
  puts -nonewline $channel "$open$::env(VIEW_STAMP)$close[string range $text $first end]"
  close $channel
}

# Layout and parasitics
# The top is read with the slice views it was built with, the Liberty of this mode and corner among them.
if {$level eq "egress_merger"} {
  read_lef $::env(SLICE_VIEWS)/link_slice.lef
  read_liberty $::env(SLICE_VIEWS)/link_slice_$view.lib
}
read_db $::env(VIEW_DB)
read_spef $parasitics

# Constraints
# The views leave out every port driver, which the model would otherwise count into each arc. The
# SPEF is read again after the constraints, whose output loads are otherwise timed without it.
set ::clock_tree_built 1
set ::timing_views 1
set ::SIGNOFF_MODE $mode
with_output_to_variable messages { read_sdc $::env(VIEW_SDC) }
puts -nonewline $messages
if {[regexp -all -line {^\[WARNING} $messages]} {
  error "timing_view: warnings while reading $::env(VIEW_SDC)"
}
set_propagated_clock [all_clocks]
read_spef $parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Views
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc $::env(VIEW_SDC_OUT)
  stamp $::env(VIEW_SDC_OUT) "# " ""
}
if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name ${level}_$view -cell_name $level $::env(VIEW_LIB)
  stamp $::env(VIEW_LIB) "/* " " */"
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

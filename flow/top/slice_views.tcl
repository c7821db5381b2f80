# Abstract and timing view of the placed slice, one corner a session

set views_dir $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

source flow/common/platform.tcl
read_db build/slice/placed.odb

# The views leave out the port driver, which write_timing_model would otherwise count into every arc.
set ::timing_views 1
read_sdc constraints/link_slice.sdc
estimate_parasitics -placement

write_timing_model -library_name link_slice_$corner -cell_name link_slice $views_dir/link_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/link_slice_blocked.lef
}

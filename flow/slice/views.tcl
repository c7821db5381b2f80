# Abstract and timing view of the routed slice, one corner a session

set timing_views 1
source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/slice/checks.tcl

set results $::env(RESULTS_DIR)
read_db $results/final.odb
read_spef $results/${design_name}_$corner.spef

# The views leave out the port driver, which write_timing_model would
# otherwise count into every arc.
set ::clock_tree_built 1
read_constraints constraints/$design_name.sdc
read_spef $results/${design_name}_$corner.spef

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $results/views/${design_name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design_name.lef
}

# Abstract and timing view of the placed slice, one corner a session

set timing_views 1
source flow/common/platform.tcl
source flow/slice/settings.tcl

read_db $::env(RESULTS_DIR)/placed.odb
read_sdc constraints/$design_name.sdc
estimate_parasitics -placement

write_timing_model -library_name ${design_name}_$corner $::env(RESULTS_DIR)/${design_name}_$corner.lib
write_abstract_lef $::env(RESULTS_DIR)/$design_name.lef

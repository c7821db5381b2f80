# Top global route

set build_dir $::env(BUILD_DIR)
set views_dir $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

source flow/common/platform.tcl
source flow/top/checks.tcl
read_lef $views_dir/link_slice.lef
read_liberty $views_dir/link_slice_$corner.lib
read_db $build_dir/placed.odb
read_constraints constraints/egress_merger.sdc

# The slices hold M1 to M6 and M8 and M9 carry the mesh, so only M7 crosses a slice.
set_routing_layers -signal M2-M7 -clock M2-M7

global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/groute_congestion.rpt

# Timing on the routes
estimate_parasitics -global_routing
report_tns > $build_dir/groute_timing.rpt
report_wns >> $build_dir/groute_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  >> $build_dir/groute_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/groute_timing.rpt
report_tns
report_wns

write_db $build_dir/groute.odb

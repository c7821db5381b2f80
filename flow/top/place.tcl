# Top placement

set build_dir $::env(BUILD_DIR)
set views_dir $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/top/checks.tcl
read_lef $views_dir/link_slice.lef
read_liberty $views_dir/link_slice_$corner.lib
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# Constraints and macros
read_constraints constraints/egress_merger.sdc
check_macros $block
hold_column_links $block

set_routing_layers -signal M2-M7 -clock M2-M7

# The top's long nets run on M6 and M7, over the slices and along the channels. The platform's average
# wire is nearer M3, and with it the repairs put two buffers on every return wire in each channel.
set_wire_rc -signal -layers {M6 M7}

# First placement, for the chain order
# The top's cells fill a small share of the channel and output stage rows, so a high target density keeps
# each unit together instead of spreading it over the whole L.
global_placement -density 0.60
stitch_scan_chains $block 4 5.4 32 {core_rst_n axil_rst_n}
write_db $build_dir/stitched.odb

# Every endpoint timed, once SI is no longer open
# In the functional mode scan_in is cut by a false path, so the first SI of each chain and the slices'
# scan_in pins time nothing there.
check_constrained {scan_in[*]}

# Timing-driven placement
global_placement -timing_driven -density 0.60

# Repair
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
global_connect

# Legality and supplies
check_placement -verbose
check_macros $block
check_supplies $block

# Reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/placed.odb
write_def $build_dir/placed.def

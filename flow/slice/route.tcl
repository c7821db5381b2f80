# Link slice global and detailed routing

set timing_corners {SS FF}
source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/slice/checks.tcl

read_db $::env(RESULTS_DIR)/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/$design_name.sdc
free_scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Global route
# Without -allow_congestion an overflow stops the run here.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -verbose -congestion_report_file $::env(RESULTS_DIR)/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage groute $::env(RESULTS_DIR)/groute.rpt

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
tighten_link_hold
repair_timing -hold -hold_margin $hold_margin
tighten_link_hold 0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage groute_repaired $::env(RESULTS_DIR)/groute_repaired.rpt
report_insertion $::env(RESULTS_DIR)/groute_insertion.rpt

# Detailed routing is not worth starting far from timing closure.
if {[worst_slack -max -scene SS] < $route_gate_slack} {
  error "route: setup slack [worst_slack -max -scene SS] ps at SS on global routes"
}

# Fill and supplies, then detailed route
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $block

detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $::env(RESULTS_DIR)/route_drc.rpt \
  -verbose 1

# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/route.odb

# Link slice placement

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/slice/settings.tcl

read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc constraints/$design_name.sdc
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# First placement, for the chain order
global_placement -density $place_density
stitch_scan_chains $block $scan_chains $scan_band
write_db $::env(RESULTS_DIR)/stitched.odb

# Timing-driven placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# Legality and supplies
check_placement -verbose
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "place: supply pin [$inst getName]/[[$pin getMTerm] getName] is open"
    }
  }
}

# Reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def

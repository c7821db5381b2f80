# Link slice placement

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/slice/settings.tcl

read_db $::env(RESULTS_DIR)/floorplan.odb
set block [ord::get_db_block]

# Constraints
# Any warning while the SDC is read counts as a fault, since the usual one is a name that matches nothing.
with_output_to_variable sdc_messages { read_sdc constraints/$design_name.sdc }
puts -nonewline $sdc_messages
set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_messages]
if {$sdc_warnings} {
  error "place: $sdc_warnings warnings while reading the constraints"
}

# SRAMs fixed inside the core and clear of each other
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "place: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: $name leaves the core"
  }
  foreach {other x0 y0 x1 y1} $macro_boxes {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "place: $name overlaps $other"
    }
  }
  lappend macro_boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# First placement, for the chain order
global_placement -density $place_density
stitch_scan_chains $block $scan_chains $scan_band
write_db $::env(RESULTS_DIR)/stitched.odb

# Every endpoint timed, once SI is no longer open
if {![check_setup -verbose]} {
  error "place: unclocked registers, ports without a delay or unconstrained endpoints"
}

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

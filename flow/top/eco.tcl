# Top electrical and hold ECO on the routed database

set build_dir $::env(BUILD_DIR)
# The ECO reads the routed database of the stage before it (ECO_INPUT, default route) and writes its own
# (ECO_NAME, default eco), with its reports under that name, so that a further round can run on its result.
# It routes every signal net again unless ECO_WHOLE_ROUTE is 0, when it patches the nets that its edits
# touch.
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set whole_route [expr {[info exists ::env(ECO_WHOLE_ROUTE)] ? $::env(ECO_WHOLE_ROUTE) : 1}]
set views_dir $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

set timing_corners {SS FF}
source flow/common/platform.tcl
source flow/top/checks.tcl
read_lef $views_dir/link_slice.lef
foreach view_corner $timing_corners {
  read_liberty -corner $view_corner $views_dir/link_slice_$view_corner.lib
}
read_db $build_dir/$eco_input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# Both modes
# Shift is timed beside func. Only shift sees the scan enable's slew, which func holds at 0 by case
# analysis, and the hold paths into the register domain, which takes core_clk through the mux there.
set_mode func
set ::SIGNOFF_MODE func
read_constraints constraints/egress_merger.sdc
set_mode shift
foreach view_corner $timing_corners {
  set libraries {}
  foreach flavor $vt_flavors {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${flavor}_${view_corner}_nldm_*.lib*]] 0]
    }
  }
  foreach sram $sram_masters {
    lappend libraries $lib_dir/$sram.lib
  }
  lappend libraries $views_dir/link_slice_$view_corner.lib
  define_scene ${view_corner}_shift -mode shift -liberty $libraries
}
set ::SIGNOFF_MODE shift
read_constraints constraints/egress_merger.sdc
set scenes {SS FF SS_shift FF_shift}
source flow/top/hold_sets.tcl

set_routing_layers -signal M2-M7 -clock M2-M7
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    set_dont_touch [get_cells [$inst getName]]
  }
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
hold_column_links $block

# M5 tracks
# The routing stage gave the right-hand slices a second M5 track pattern after its global route, whose
# capacity it would otherwise double there. The routed database keeps it, and the ECO's global routes then
# filled the channel between u_slice6 and u_slice7 at its west end, where its detailed routes of top runs
# 16 and 19 began with about three times the routing stage's violations and never closed. The grid is built
# again here with its first patterns alone, and the second pattern goes back after global routing.
set m5_layer [[ord::get_db_tech] findLayer M5]
set m5_grid [$block findTrackGrid $m5_layer]
set m5_patterns_x {}
for {set i 0} {$i < [$m5_grid getNumGridPatternsX]} {incr i} {
  lappend m5_patterns_x [$m5_grid getGridPatternX $i]
}
set m5_patterns_y {}
for {set i 0} {$i < [$m5_grid getNumGridPatternsY]} {incr i} {
  lappend m5_patterns_y [$m5_grid getGridPatternY $i]
}
proc build_m5_grid {patterns_x patterns_y} {
  odb::dbTrackGrid_destroy [$::block findTrackGrid $::m5_layer]
  set grid [odb::dbTrackGrid_create $::block $::m5_layer]
  foreach pattern $patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $patterns_y {
    $grid addGridPatternY {*}$pattern
  }
}
if {[llength $m5_patterns_x] > 1} {
  build_m5_grid [lrange $m5_patterns_x 0 0] $m5_patterns_y
  puts "eco: second M5 pattern set aside for global routing"
}

# Slack in every scene and the limit violators, to the log and to a report file
proc report_eco {stage file} {
  set report [open $file w]
  foreach scene $::scenes {
    foreach {side name} {-max setup -min hold} {
      set line [format "%s %s %s: worst %.1f ps, total %.1f ps" $stage $scene $name \
        [worst_slack $side -scene $scene] [total_negative_slack $side -scene $scene]]
      puts $line
      puts $report $line
    }
  }
  set line "$stage limits: [llength [limit_violators $::scenes]] pins over slew or capacitance"
  puts $line
  puts $report $line
  close $report
}

# Parasitics of the routed layout
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_eco ${eco_name}_before $build_dir/${eco_name}_before.rpt
with_output_to_variable paths {
  report_checks -path_delay max -scenes SS -path_group core_clk -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew}
}
set report [open $build_dir/${eco_name}_paths.rpt w]
puts $report $paths
close $report

# Threshold swaps alone
# With ECO_VT_ONLY = 1 the round changes only the threshold flavour of cells on failing setup paths. The
# flavours of a cell share its outline and pins, so no wire changes. On top run 19 a second round that
# added cells could not be routed: patched, the crossing at the vertical channel kept its faults, and
# routed in whole, the wires moved and setup fell to -142.9 ps. Swaps alone took the first round's
# -41.4 ps to -21.9 ps at SS with 22 cells.
if {[info exists ::env(ECO_VT_ONLY)] && $::env(ECO_VT_ONLY)} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  repair_timing -setup -setup_margin 10 -sequence vt_swap
  set swapped 0
  foreach inst [$block getInsts] {
    set old [dict get $masters [$inst getName]]
    set new [$inst getMaster]
    if {$old eq $new} continue
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "eco: [$inst getName] changed outline from [$old getName] to [$new getName]"
    }
    incr swapped
  }
  if {[llength [$block getInsts]] != [dict size $masters]} {
    error "eco: the threshold swaps added or removed cells"
  }
  puts "eco: $swapped cells swapped to another threshold flavour"
  report_eco ${eco_name}_after $build_dir/${eco_name}_after.rpt
  if {[llength $m5_patterns_x] > 1} {
    build_m5_grid $m5_patterns_x $m5_patterns_y
  }
  write_db $build_dir/$eco_name.odb
  exit
}

# Layout before the edits
# Fillers come out first, so that new cells find room next to the nets they mend.
remove_fillers
set original_cells {}
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set original_pins {}
foreach net [$block getNets] {
  dict set original_pins [$net getName] [lsort [lmap pin [$net getITerms] { $pin getId }]]
}

global_route -start_incremental

# Forwarded clock
# axil_clk_out leaves the clock mux, which also drives the register clock's tree, so the port gets a
# buffer of its own and the tree keeps its latency.
# A second round finds the buffer in place.
if {[$block findInst port_buffer_axil_clk_out] eq "NULL"} {
  set clock_port [$block findBTerm axil_clk_out]
  set mux_net [$clock_port getNet]
  set clock_port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] port_buffer_axil_clk_out]
  set clock_port_net [odb::dbNet_create $block port_net_axil_clk_out]
  $clock_port_net setSigType CLOCK
  $clock_port connect $clock_port_net
  [$clock_port_buffer findITerm A] connect $mux_net
  [$clock_port_buffer findITerm Y] connect $clock_port_net
  set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
  $clock_port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * 270}]
  $clock_port_buffer setPlacementStatus PLACED
  set_dont_touch [get_cells port_buffer_axil_clk_out]
}

# Port buffers
# Every input that meets the top's own logic, other than a buffer or a hold buffer, gets a buffer of its
# own, kept from later repair, because sign-off wants a buffer at each switching port. Sign-off counted
# the HB delay cells as buffers on the routing stage of top run 16 and named 14 ports whose first cell was
# a gate; buffering every port whose first cell was not a BUF added 58 buffers.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "core_clk" || $net eq "NULL"} continue
  set bare 0
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|HB)} [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "eco: $port_buffers input ports buffered"

# Limits
# The nets over a slew or capacitance limit on the extracted layout are mended with every other net held
# (repair_limits in the net sets file). The routing stage leaves them here.
puts "eco: [repair_limits $block $scenes] nets over a limit"

# Setup on the extracted layout
# The extracted layouts of top runs 15 and 16 read func setup 23 to 34 ps worse at SS than their global
# routes, at paths the routing stage had closed, so the failing ones are mended here before hold.
repair_failing_setup 10

# Hold in both modes
# Only ends that miss are mended. Padding the ends that met the margin narrowly as well took 1,756
# buffers on an earlier layout, against 48 without. Sign-off's extraction read the scan enable's hold
# paths up to 7 ps worse than this session's on top run 9, so the margin is 10 ps.
repair_hold -hold_margin 10 -hold_missed_only

# Shift hold out of the register domain
# In shift the register domain's clock leaves the mux about 140 ps ahead of the core registers at FF, and
# sign-off read those paths up to 21 ps worse than this session's extraction on run 6 and 40.5 ps worse on
# run 9, where the capture clock crosses the trunk's long stages to the lower channels (sign-off's
# extraction gave those stages 4 to 13 ps more each, run record Extraction correlation). The data and scan nets of every register that the
# domain's flops reach are mended again to a 45 ps margin, with every other net held.
set crossing_nets [register_domain_nets $block]
repair_hold_on $block $crossing_nets 45 -hold_missed_only
puts "eco: [dict size $crossing_nets] nets out of the register domain open to the second hold repair"

# Shift hold from the scan enable
# Sign-off counts the scan enable's input delay from the core registers' mean arrival in its own
# extraction, which came later than this session's, and read its hold paths up to 18.8 ps worse on run 9
# (run record Extraction correlation). The nets of scan_en's buffer tree, down to the scan flops' SE pins,
# are mended again to a 25 ps margin, with every other net held.
set enable_nets [scan_enable_nets $block]
repair_hold_on $block $enable_nets 25 -hold_missed_only
puts "eco: [dict size $enable_nets] nets from the scan enable open to the third hold repair"

# Legalize new and resized cells only
set locked {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_cells $name]} continue
  if {[lindex [dict get $original_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set added [expr {[llength [$block getInsts]] - [dict size $original_cells]}]
puts "eco: $added cells added, $resized resized"

# Wires of every net whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_cells $name]
      || [dict get $original_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set rewired 0
foreach net [$block getNets] {
  set pins [lsort [lmap pin [$net getITerms] { $pin getId }]]
  set changed [expr {![dict exists $original_pins [$net getName]] || [dict get $original_pins [$net getName]] ne $pins}]
  foreach pin [$net getITerms] {
    if {[dict exists $moved [[$pin getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: wires of $rewired nets destroyed"

# Markers left by the routing stage
# The router can leave a few spacing faults where the channel mouths are full. The signal nets at each
# marker are routed again from their guides, with the ECO's own nets.
set marker_nets {}
if {[file exists $build_dir/${eco_input}_drc.rpt]} {
  set drc [open $build_dir/${eco_input}_drc.rpt]
  foreach {all names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $drc]] {
    foreach source $names {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        dict set marker_nets $name 1
      }
    }
  }
  close $drc
}
set rerouted 0
foreach name [dict keys $marker_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets at routing markers destroyed"

# Whole route again
# Patched in place, the ECO's cells in the full channel mouths left 1,452 and 996 router faults (top runs
# 15 and 16). A second round patched on top run 19's ECO left 12 to 480 faults at the crossing of the
# vertical channel, round after round, whether its 87 cells were kept from that crossing or not. A whole
# route closed each time, so every signal net is routed again unless ECO_WHOLE_ROUTE is 0.
if {$whole_route} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: wires of all $cleared remaining routed nets destroyed"
}

global_route -end_incremental

# A whole global route, as in the routing stage: the incremental one of every net left its overflow at
# the channel mouths on top runs 16 and 19.
if {$whole_route} {
  global_route -verbose -congestion_report_file $build_dir/${eco_name}_congestion.rpt
}
if {[llength $m5_patterns_x] > 1} {
  build_m5_grid $m5_patterns_x $m5_patterns_y
  puts "eco: second M5 pattern back for detailed routing"
}

# Fill
# As in the routing stage, fillers go back before detailed routing.
set filler_cells {}
foreach flavor {L SL R} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavor
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros $block
check_supplies $block

# The router's forecast for the patched placement, to the log. It judges unrouted layouts only, so the
# second round, which keeps most wires, goes without.
if {$whole_route} {
  forecast_routing $build_dir/${eco_name}_routability.rpt
}

# Detailed route
# The stop file ends a route that does not close, with its violations left for the check below.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $build_dir/${eco_name}_drc.rpt \
  -droute_stop_file $build_dir/$eco_name.stop \
  -verbose 1

# Checks after routing
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_eco ${eco_name}_after $build_dir/${eco_name}_after.rpt
set drc [open $build_dir/${eco_name}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc]]
close $drc
if {$violations} {
  write_db $build_dir/${eco_name}_failed.odb
  error "eco: $violations routing violations left, see $build_dir/${eco_name}_drc.rpt"
}
write_db $build_dir/$eco_name.odb

# Top closing round on the routed database: limit nets on the upper layers, then threshold swaps

# The round reads the database of the ECO's threshold round (ECO_INPUT, default eco2) and writes its own
# (ECO_NAME, default eco3), with its reports under that name. It adds and moves no cell.
set build_dir $::env(BUILD_DIR)
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco3"}]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "eco2"}]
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

# Both modes, as in the ECO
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

# Port budgets on the extracted wires
# The SDC counts port budgets from the core registers' mean clock arrival, and picks the register whose
# arrival is nearest that mean when it is read. Read before extraction, as in the ECO, it picked a register
# 16.9 ps earlier than on the extracted wires, so that the link inputs of u_slice7 read +0.2 ps where
# sign-off, which reads the SDC on its extracted layout, read -16.7 ps (top run 21, sign-off's SPEF). Each
# extraction here is followed by the constraints of both modes again.
proc extract_and_constrain {} {
  extract_parasitics -for_timing -ext_model_file $::rcx_rules
  foreach mode {func shift} {
    set_mode $mode
    set ::SIGNOFF_MODE $mode
    read_constraints constraints/egress_merger.sdc
  }
}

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

# M5 tracks, set aside for global routing as in the ECO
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

proc report_round {stage file} {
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

extract_and_constrain
report_round ${eco_name}_before $build_dir/${eco_name}_before.rpt

# Limit nets on the upper layers
# The slew misses left by the ECO are on nets that its whole route made long: 80 to 240 um of wire behind
# a BUFx16f or a scan flop, mostly on M2 and M3, across the vertical channel (top run 21: 11 pins at SS in
# sign-off, up to 0.42 ns). Buffers added there could not be routed in three trials; the wire's resistance
# is what sets the edge, and M4 to M7 have under half that of M2 and M3 a micron. So each such net keeps
# its cells and is routed again on M4 to M7, with every other wire kept.
set limit_nets {}
foreach name [limit_violators $scenes] {
  set cut [string last / $name]
  if {$cut < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[[$block findInst [string range $name 0 $cut-1]] findITerm [string range $name $cut+1 end]] getNet]
  }
  if {[$net getName] in $trunk_nets} {
    error "eco_close: trunk net [$net getName] is over a limit"
  }
  dict set limit_nets [$net getName] $net
}
puts "eco_close: [dict size $limit_nets] nets over a limit: [lsort [dict keys $limit_nets]]"

# Patched route of a set of nets: their wires go, and the incremental global route and the detailed
# router lay them again with every other wire kept. Returns the router's violations left.
proc route_again {nets pass} {
  if {[llength $::m5_patterns_x] > 1} {
    build_m5_grid [lrange $::m5_patterns_x 0 0] $::m5_patterns_y
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[llength $::m5_patterns_x] > 1} {
    build_m5_grid $::m5_patterns_x $::m5_patterns_y
  }
  set report $::build_dir/${::eco_name}_drc$pass.rpt
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $report \
    -droute_stop_file $::build_dir/$::eco_name.stop \
    -verbose 1
  set drc [open $report]
  set text [read $drc]
  close $drc
  set ::marker_nets {}
  foreach {all names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $names {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        lappend ::marker_nets [$::block findNet $name]
      }
    }
  }
  set violations [regexp -all -line {^violation type:} $text]
  puts "eco_close: pass $pass left $violations routing violations"
  return $violations
}

# The first pass routes the limit nets. On the first trial it left 2 shorts, at the north end of the
# vertical channel on M2 and south of u_slice5 on M6, between nets that it had not destroyed, so up to
# two further passes route the nets at each marker again, as the ECO does with the routing stage's.
set buffer_round [expr {[info exists ::env(ECO_BUFFER_LIMITS)] && $::env(ECO_BUFFER_LIMITS)}]
if {!$buffer_round && [dict size $limit_nets]} {
  set_net_routing -layers M4-M7 [get_nets [dict keys $limit_nets]]
  set violations [route_again [dict values $limit_nets] 0]
  for {set pass 1} {$violations && $pass <= 2} {incr pass} {
    set violations [route_again [lsort -unique $marker_nets] $pass]
  }
  if {$violations} {
    write_db $build_dir/${eco_name}_failed.odb
    error "eco_close: $violations routing violations left, see $build_dir/${eco_name}_drc[expr {$pass - 1}].rpt"
  }
  extract_and_constrain
  report_round ${eco_name}_rerouted $build_dir/${eco_name}_rerouted.rpt
}

# Buffers on the limit nets that the upper layers did not mend
# With ECO_BUFFER_LIMITS = 1 the round is a second one, on the first's database: the nets still over a
# limit get buffers from the held limit repair of the ECO, only new cells are legalized, and the nets whose
# pins changed or moved are routed again on M4 to M7, with the marker passes as above. After the first
# round on top run 21, 6 pins were left: two slice outputs behind 80 um of wire, and nets of 200 um that
# were already on the upper layers.
if {$buffer_round} {
  remove_fillers
  set original_cells {}
  foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set original_pins {}
  foreach net [$block getNets] {
    dict set original_pins [$net getName] [lsort [lmap pin [$net getITerms] { $pin getId }]]
  }
  # Sign-off read the slew of the first round's limit nets up to 2.2% above this session's extraction
  # (rebuffer2675/A: 0.3399 against 0.3326 ns), so the nets are chosen and mended against a limit 5%
  # under the kit's 320 ps, which goes back after the repair.
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition 304 [current_design]
  }
  puts "eco_close: [repair_limits $block $scenes] nets near a limit open to buffering"
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition 320 [current_design]
  }

  # Sizing on the failing setup paths
  # Sign-off read the first round's link inputs of u_slice7 21.0 ps later than this session (-5.5 against
  # +15.7 ps, top run 23), and their threshold flavours were already the fastest. Cells on paths under a
  # 30 ps margin are sized and swapped, and legalized with the buffers.
  repair_timing -setup -setup_margin 30 -sequence {size vt_swap}
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $original_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original_cells $name]
        || [dict get $original_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set moved $name 1
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap pin [$net getITerms] { $pin getId }]]
    set changed [expr {![dict exists $original_pins [$net getName]] || [dict get $original_pins [$net getName]] ne $pins}]
    foreach pin [$net getITerms] {
      if {[dict exists $moved [[$pin getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  puts "eco_close: [expr {[llength [$block getInsts]] - [dict size $original_cells]}] cells added, [dict size $moved] added or changed, [llength $touched] nets to route again"
  set filler_cells {}
  foreach flavor {L SL R} {
    foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend filler_cells ${filler}_ASAP7_75t_$flavor
    }
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  set_net_routing -layers M4-M7 [get_nets [lmap net $touched { $net getName }]]
  set violations [route_again $touched 3]
  for {set pass 4} {$violations && $pass <= 5} {incr pass} {
    set violations [route_again [lsort -unique $marker_nets] $pass]
  }
  if {$violations} {
    write_db $build_dir/${eco_name}_failed.odb
    error "eco_close: $violations routing violations left, see $build_dir/${eco_name}_drc[expr {$pass - 1}].rpt"
  }
  extract_and_constrain
  report_round ${eco_name}_buffered $build_dir/${eco_name}_buffered.rpt
}

# Threshold swaps
# Sign-off's extraction read the link inputs of u_slice7 12.5 ps later than this one with the port budgets
# counted alike (-16.7 against -4.3 ps, top run 21), so the first round swaps failing setup paths to a
# 25 ps margin. After it sign-off read them 21.0 ps later (-5.5 against +15.7 ps, top run 23), so the
# buffer round swaps to 30 ps.
# A cell's flavours share its outline and pins, and no wire changes.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
repair_timing -setup -setup_margin [expr {$buffer_round ? 30 : 25}] -sequence vt_swap
set swapped 0
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [$inst getMaster]
  if {$old eq $new} continue
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco_close: [$inst getName] changed outline from [$old getName] to [$new getName]"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco_close: the threshold swaps added or removed cells"
}
puts "eco_close: $swapped cells swapped to another threshold flavour"
report_round ${eco_name}_after $build_dir/${eco_name}_after.rpt
with_output_to_variable paths {
  report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew}
  report_check_types -max_slew -max_capacitance -violators -scenes $scenes
}
set report [open $build_dir/${eco_name}_paths.rpt w]
puts $report $paths
close $report
write_db $build_dir/$eco_name.odb

# Top round for the register clock: delay cells ahead of the divider and the clock mux's shift input

# The round reads the flat-budget round's database (ECO_INPUT, default eco6) and writes its own (ECO_NAME,
# default eco7), with its reports under that name. It adds delay cells on the register clock's two feeds,
# mends hold on the register domain's inputs, and moves no other cell.
set build_dir $::env(BUILD_DIR)
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco7"}]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "eco6"}]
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

# The constraints of both modes are read again after every extraction, as in the closing rounds, so that
# the port budgets count from the register nearest the mean arrival on the extracted wires.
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

# Patched route of a set of nets, as in the closing rounds: their wires go, and the incremental global
# route and the detailed router lay them again with every other wire kept. Returns the violations left.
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
  puts "eco_clock: pass $pass left $violations routing violations"
  return $violations
}

extract_and_constrain
report_round ${eco_name}_before $build_dir/${eco_name}_before.rpt
report_insertion $views_dir $build_dir/${eco_name}_insertion_before.rpt


# Register domain
# The clock tree stage balances the register domain on estimated wires, through a clock mux whose output
# then also drives the forwarded clock's port wire. The ECO's port buffer takes that wire off the mux, and
# the extracted wires of the register clock's tree are faster than their estimates, so on the routed top
# the register domain comes about 50 ps before the core registers at SS (top run 26: 466.9 to 530.5 ps
# against 520.4 to 591.9 on sign-off's extraction), and both clocks together spread 125.0 ps at SS and
# 127.3 ps at FF. In shift the clock mux passes core_clk from the divider's feed, around the divider's
# flop and buffer, so that domain comes about 100 ps earlier still. Delay cells ahead of the divider's
# clock pin move the register domain later in func alone, and delay cells ahead of the mux's shift input
# move it in shift alone. Each count is the one that gives the narrowest window of both clocks over SS and
# FF, on the extracted wires.
set delay_master BUFx4_ASAP7_75t_L
set skew_limit 100.0
set most_pads 10
if {[info exists ::env(ECO_FAULT)]} {
  source $::env(ECO_FAULT)
}
set divider [$block findInst {u_clock_reset.u_divider.divided$_DFF_P_}]
set mux [$block findInst u_clock_reset.u_axil_clock_mux.u_mux]
if {$divider eq "NULL" || $mux eq "NULL"} {
  error "eco_clock: no divider flop or clock mux"
}
set feed_net [[[$block findInst clock_feed_divider] findITerm Y] getNet]
set shift_pin ""
foreach pin [$feed_net getITerms] {
  if {[$pin getInst] eq $mux} {
    set shift_pin "[$mux getName]/[[$pin getMTerm] getName]"
  }
}
if {$shift_pin eq ""} {
  error "eco_clock: the clock mux has no input on the divider's feed"
}
set divider_pin "[$divider getName]/CLK"
set_mode func
set register_pins [all_registers -clock_pins -clock axil_clk]

# Windows in ps by corner: the register domain's first and last sink in func and in shift, and the core
# domain's across both levels, from the report of the clock arrivals and the shift scenes.
proc windows {tag} {
  report_insertion $::views_dir $::build_dir/${::eco_name}_insertion_$tag.rpt
  set channel [open $::build_dir/${::eco_name}_insertion_$tag.rpt]
  set text [read $channel]
  close $channel
  set found {}
  foreach corner {SS FF} {
    if {![regexp "$corner axil_clk nominal (\[-0-9.\]+) to (\[-0-9.\]+) against core_clk (\[-0-9.\]+) to (\[-0-9.\]+)" \
          $text -> first last core_first core_last]} {
      error "eco_clock: no $corner window in the insertion report"
    }
    set middles {}
    foreach pin $::register_pins {
      set arrival [clock_arrival $pin core_clk ${corner}_shift]
      if {![llength $arrival]} {
        error "eco_clock: no shift arrival at [get_full_name $pin]"
      }
      lappend middles [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    }
    dict set found $corner [list $first $last $core_first $core_last \
      [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
    puts [format "eco_clock: %s %s register domain %.1f to %.1f ps in func, %.1f to %.1f in shift, core %.1f to %.1f" \
      $tag $corner $first $last [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $core_first $core_last]
  }
  return $found
}

# Window of both clocks with the register domain moved by a time
proc joint {first last core_first core_last move} {
  expr {max($core_last, $last + $move) - min($core_first, $first + $move)}
}

# The count of delay cells that gives the narrowest window over both corners, from a gain per cell
proc best_count {found side gains} {
  set best 0
  set best_width ""
  for {set count 0} {$count <= $::most_pads} {incr count} {
    set width 0.0
    foreach corner {SS FF} {
      lassign [dict get $found $corner] first last core_first core_last shift_first shift_last
      if {$side eq "shift"} {
        set first $shift_first
        set last $shift_last
      }
      set width [expr {max($width, [joint $first $last $core_first $core_last [expr {$count * [dict get $gains $corner]}]])}]
    }
    if {$best_width eq "" || $width < $best_width - 0.5} {
      set best $count
      set best_width $width
    }
  }
  list $best $best_width
}

proc pad_pin {load count} {
  set inst [$::block findInst [lindex [split $load /] 0]]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set serial [llength [$::block getInsts]]
    insert_buffer -buffer_cell $::delay_master -load_pins [list [get_full_name [get_pins $load]]] \
      -buffer_name clock_pad_$serial -net_name clock_pad_$serial \
      -location [list [expr {$x / 1000.0 - 2.0}] [expr {$y / 1000.0}]]
  }
}

# Snapshot of the cells and nets before an edit, and the legalization and patched route after it
proc snapshot {} {
  set ::original_cells {}
  foreach inst [$::block getInsts] {
    dict set ::original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::original_pins {}
  foreach net [$::block getNets] {
    dict set ::original_pins [$net getName] [lsort [lmap pin [$net getITerms] { $pin getId }]]
  }
}

proc settle {tag} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::original_cells $name]
        && [lindex [dict get $::original_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::original_cells $name]
        || [dict get $::original_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set moved $name 1
    }
  }
  set touched {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap pin [$net getITerms] { $pin getId }]]
    set changed [expr {![dict exists $::original_pins [$net getName]] || [dict get $::original_pins [$net getName]] ne $pins}]
    foreach pin [$net getITerms] {
      if {[dict exists $moved [[$pin getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  puts "eco_clock: $tag [dict size $moved] cells added or moved, [llength $touched] nets to route again"
  set filler_cells {}
  foreach flavor {L SL R} {
    foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend filler_cells ${filler}_ASAP7_75t_$flavor
    }
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  if {[llength $touched]} {
    set violations [route_again $touched ${tag}0]
    for {set pass 1} {$violations && $pass <= 2} {incr pass} {
      set violations [route_again [lsort -unique $::marker_nets] $tag$pass]
    }
    if {$violations} {
      write_db $::build_dir/${::eco_name}_failed.odb
      error "eco_clock: $violations routing violations left after $tag"
    }
  }
  extract_and_constrain
}

# Two rounds: the first with the gain of a delay cell on short wires, the second with each feed's gain as
# the first round measured it.
set gains {func {SS 26.0 FF 16.0} shift {SS 26.0 FF 16.0}}
set pads {func 0 shift 0}
set found [windows start]
set start $found
for {set round 1} {$round <= 2} {incr round} {
  set added 0
  remove_fillers
  snapshot
  foreach side {func shift} pin [list $divider_pin $shift_pin] {
    lassign [best_count $found $side [dict get $gains $side]] count width
    puts [format "eco_clock: round %d %s %d delay cells ahead of %s, window %.1f ps" $round $side $count $pin $width]
    if {$count > 0} {
      pad_pin $pin $count
      dict incr pads $side $count
      incr added $count
    }
  }
  if {!$added} break
  settle pads$round
  set found [windows round$round]
  # Gain per cell as measured from the start, by corner and side
  foreach side {func shift} index {0 4} {
    if {[dict get $pads $side] == 0} continue
    foreach corner {SS FF} {
      set moved [expr {[lindex [dict get $found $corner] $index] - [lindex [dict get $start $corner] $index]}]
      dict set gains $side $corner [expr {max(5.0, $moved / [dict get $pads $side])}]
    }
  }
  puts "eco_clock: gains per delay cell $gains"
}

# Hold on the register domain's inputs
# The register domain now captures later, so the paths into it have less hold slack. Their data, scan and
# enable nets are mended to the ECO's 10 ps margin, with every other net held.
report_round ${eco_name}_padded $build_dir/${eco_name}_padded.rpt
set capture_nets {}
foreach pin $register_pins {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  foreach name {D SI SE} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
      dict set capture_nets [[$iterm getNet] getName] 1
    }
  }
}
remove_fillers
snapshot
repair_hold_on $block $capture_nets 10 -hold_missed_only

# Hold that the flow's extraction reads missed
# The closing rounds leave a few ends a few ps short of hold on the flow's extraction that sign-off's
# reads as met (top run 26: u_offer_table.recent_slot_q[30] at -2.3 ps at SS, +4.3 ps on sign-off's).
# The flow's own flat report judges the flow's extraction, so those ends are mended too, to the same
# margin, on every net.
repair_hold -hold_margin 10 -hold_missed_only
settle hold
# Reports on the extracted wires
report_round ${eco_name}_after $build_dir/${eco_name}_after.rpt
report_insertion $views_dir $build_dir/${eco_name}_insertion.rpt
with_output_to_variable paths {
  report_checks -path_delay min -scenes {FF FF_shift} -to [get_pins -of_objects [get_cells -of_objects $register_pins] -filter "direction == input"] -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout cap slew}
  report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew}
  report_check_types -max_slew -max_capacitance -violators -scenes $scenes
}
set found [windows final]
set report [open $build_dir/${eco_name}_paths.rpt w]
puts $report $paths
close $report

# Result
# The round stops without its database when both clocks still spread over the limit in either mode, or
# when setup misses in any scene.
set misses {}
foreach corner {SS FF} {
  lassign [dict get $found $corner] first last core_first core_last shift_first shift_last
  foreach mode {func shift} from [list $first $shift_first] to [list $last $shift_last] {
    set width [expr {max($core_last, $to) - min($core_first, $from)}]
    if {$width > $skew_limit} {
      lappend misses [format "both clocks spread %.1f ps in %s at %s" $width $mode $corner]
    }
  }
}
foreach scene $scenes {
  set slack [worst_slack -max -scene $scene]
  if {$slack < 0} {
    lappend misses [format "setup %.1f ps in %s" $slack $scene]
  }
}
if {[llength $misses]} {
  error "eco_clock: [join $misses {, }]"
}
write_db $build_dir/$eco_name.odb

# Top round for the flat budgets: a faster clock root, and hold delay on the output ports

# The round reads the last closing round's database (ECO_INPUT, default eco5) and writes its own (ECO_NAME,
# default eco6), with its reports under that name. It swaps the clock root's threshold flavour, adds delay
# cells on output port nets only, and moves no other cell.
set build_dir $::env(BUILD_DIR)
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco6"}]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "eco5"}]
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
  puts "eco_flat: pass $pass left $violations routing violations"
  return $violations
}

extract_and_constrain
report_round ${eco_name}_before $build_dir/${eco_name}_before.rpt
report_insertion $views_dir $build_dir/${eco_name}_insertion_before.rpt

# Insertion
# Flat over both levels on sign-off's extraction, core_clk reached its latest slice registers 601.0 ps after
# the port at SS (u_slice7 and u_slice5), over the 595 ps of the specification, where the flow's extraction
# read 576.5 ps (top run 25, make reports-signoff and reports-routed). Every sink of both clocks lies behind
# clock_root, so a faster root brings all of them earlier by the same time and leaves every path's slack
# and the port budgets, which count from a register behind it, as they were. The SLVT flavour has the LVT
# cell's outline and pins, and no wire changes.
set root [$block findInst clock_root]
set root_old [$root getMaster]
set root_new [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
if {$root_new eq "NULL"} {
  error "eco_flat: no BUFx16f_ASAP7_75t_SL in the libraries read"
}
if {[$root_old getWidth] != [$root_new getWidth] || [$root_old getHeight] != [$root_new getHeight]} {
  error "eco_flat: clock_root's flavours differ in outline"
}
$root setDoNotTouch 0
$root swapMaster $root_new
$root setDoNotTouch 1
puts "eco_flat: clock_root from [$root_old getName] to [$root_new getName]"

# Hold at the output ports against the flat budget
# The port budgets count from the register nearest the mean clock arrival at the block's registers. The top
# alone, as this session and sign-off time it, sees only its own registers, whose mean is earlier than
# that of all the block's registers, most of which are inside the slices. Flat on sign-off's extraction,
# top run 25 read the output ports' hold slack at FF lower than sign-off's by 46.2 ps in func at the
# mapper outputs (mapper_header[10]: +39.5 against -6.7 ps), 41.4 ps in shift at the mapper outputs and
# 54.3 ps at scan_out[34], which the register domain launches in shift (+37.9 against -16.5 ps). So every
# output that counts from the core registers gets a 60 ps hold requirement here in both modes, and delay
# cells on its own net where it misses that; no other net is opened to the repair. A minimum output delay
# of -60 ps asks the data to stay 60 ps past the reference register's clock edge.
set port_hold_margin 60
set core_outputs [get_ports {mapper_valid mapper_last mapper_data[*] mapper_header[*] link_credit[*] scan_out[*]}]
foreach mode {func shift} {
  set_mode $mode
  set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-$port_hold_margin}] $core_outputs
}
# The column slices' credit nets run through their strip buffers, which stay as placed.
set port_nets {}
set held_ports {}
foreach port $core_outputs {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {[$net isDoNotTouch]} {
    lappend held_ports [get_full_name $port]
  } else {
    dict set port_nets [$net getName] 1
  }
}
puts "eco_flat: [dict size $port_nets] output port nets open to hold repair, held: $held_ports"

remove_fillers
set original_cells {}
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set original_pins {}
foreach net [$block getNets] {
  dict set original_pins [$net getName] [lsort [lmap pin [$net getITerms] { $pin getId }]]
}
repair_hold_on $block $port_nets 0 -hold_missed_only

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original_cells $name] && [lindex [dict get $original_cells $name] 0] eq [[$inst getMaster] getName]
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
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_cells $name]} {
    dict set moved $name 1
  } elseif {[dict get $original_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            && $name ne "clock_root"} {
    # A cell that the repair resized on a port net
    dict set moved $name 1
    incr resized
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
puts "eco_flat: [expr {[dict size $moved] - $resized}] delay cells added and $resized cells resized on the output port nets, [llength $touched] nets to route again"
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
  set violations [route_again $touched 0]
  for {set pass 1} {$violations && $pass <= 2} {incr pass} {
    set violations [route_again [lsort -unique $marker_nets] $pass]
  }
  if {$violations} {
    write_db $build_dir/${eco_name}_failed.odb
    error "eco_flat: $violations routing violations left, see $build_dir/${eco_name}_drc[expr {$pass - 1}].rpt"
  }
}

# The constraints as written again, on the extracted wires
extract_and_constrain
report_round ${eco_name}_after $build_dir/${eco_name}_after.rpt
report_insertion $views_dir $build_dir/${eco_name}_insertion.rpt
with_output_to_variable paths {
  report_checks -path_delay min -scenes {FF FF_shift} -through $core_outputs -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout cap slew}
  report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew}
  report_check_types -max_slew -max_capacitance -violators -scenes $scenes
}
set report [open $build_dir/${eco_name}_paths.rpt w]
puts $report $paths
close $report
write_db $build_dir/$eco_name.odb

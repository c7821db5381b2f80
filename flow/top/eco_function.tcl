# Functional ECO on the frozen top: the write response one register cycle after the write fires
#
# The frozen top's final database (BUILD_DIR, the flow's final stage) takes the change of eco/ by hand,
# as no tool computes a functional patch: one scanned flop, u_axil_slave.response_due, set the cycle
# that both halves of a write are held, and the logic of awready, wready and bvalid around it, as the
# patched RTL gives them (next states with the register reset rst, address held ah, data held dh, bready br,
# bvalid_q bq and response_due rd):
#   rd'      = rst & ah & dh
#   bq'      = rst & (ah & dh ? bq : (rd & !bq) | (bq & !br))
#   awready  = (frozen awready) & !rd,  wready = (frozen wready) & !rd
# bvalid_q's AO32 computes rst & ah & dh | !br & (bq & rst) on the frozen database. Its A pins take
# G = rst & !(ah & dh), rd and !bq, and its B pin on !br takes H = ah & dh | !br, which gives
# G & rd & !bq | H & bq & rst, the next state above. Every other cell keeps its place and size; fillers
# give way around the new cells, which are placed next to bvalid_q, and the nets whose pins changed are
# routed again with every other wire kept. The result goes to ECO_DIR as final.odb, final.def, final.v
# and the flow's parasitics, as the final stage writes them.
set build_dir $::env(BUILD_DIR)
set eco_dir $::env(ECO_DIR)
set views_dir $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

set timing_corners {SS FF}
source flow/common/platform.tcl
source flow/top/checks.tcl
read_lef $views_dir/link_slice.lef
foreach view_corner $timing_corners {
  read_liberty -corner $view_corner $views_dir/link_slice_$view_corner.lib
}
read_db $build_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1

# Both modes, as in the frozen flow's ECO rounds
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

proc extract_and_constrain {} {
  extract_parasitics -for_timing -ext_model_file $::rcx_rules
  foreach mode {func shift} {
    set_mode $mode
    set ::SIGNOFF_MODE $mode
    read_constraints constraints/egress_merger.sdc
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

# M5 tracks, set aside for global routing as in the frozen flow's ECO rounds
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

# A failing case of the structure checks below plants its fault here (ECO_FAULT)
if {[info exists ::env(ECO_FAULT)]} {
  source $::env(ECO_FAULT)
}

# The frozen logic
# A net is traced back through buffers and delay cells to the cell that computes it. Each piece of the
# frozen logic that the change rewires is found by its function, not by a name, and the script stops if
# the database does not hold the structure that the comment at the top assumes.
proc fail {message} {
  error "eco_function: $message"
}

proc cell_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The cell and output pin that compute a net, past buffers and delay cells; a port gives its name
proc source_of {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
        return [list port [[lindex $bterms 0] getName]]
      }
      fail "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set net [pin_net $inst A]
      continue
    }
    return [list $inst [[$driver getMTerm] getName]]
  }
}

# True when a net is the inverse of a flop's QN or of an input port, through an inverter
proc inverts {net flop_or_port} {
  lassign [source_of $net] inst pin
  if {$inst eq "port" || ![regexp {^INV} [[$inst getMaster] getName]]} {
    return 0
  }
  lassign [source_of [pin_net $inst A]] inner inner_pin
  if {$inner eq "port"} {
    return [expr {$inner_pin eq $flop_or_port}]
  }
  return [expr {[$inner getName] eq $flop_or_port && $inner_pin eq "QN"}]
}

set address_flop [cell_of {u_axil_slave.address_held$_DFFE_PP_}]
set data_flop [cell_of {u_axil_slave.data_held$_DFFE_PP_}]
set bvalid_flop [cell_of {u_axil_slave.bvalid_q$_DFFE_PP_}]
set not_ah [pin_net $address_flop QN]
set not_dh [pin_net $data_flop QN]
set not_bq [pin_net $bvalid_flop QN]

lassign [source_of [pin_net $bvalid_flop D]] next_cell next_pin
if {$next_cell eq "port" || ![regexp {^AO32x} [[$next_cell getMaster] getName]] || $next_pin ne "Y"} {
  fail "bvalid_q's next state is not an AO32"
}
set ah {}
set dh {}
set rst {}
foreach pin {A1 A2 A3} {
  set net [pin_net $next_cell $pin]
  if {[inverts $net [$address_flop getName]]} {
    set ah [list $pin $net]
  } elseif {[inverts $net [$data_flop getName]]} {
    set dh [list $pin $net]
  } else {
    set rst [list $pin $net]
  }
}
set not_br {}
set bq_rst {}
foreach pin {B1 B2} {
  set net [pin_net $next_cell $pin]
  if {[inverts $net axil_bready]} {
    set not_br [list $pin $net]
  } else {
    set bq_rst [list $pin $net]
  }
}
if {$ah eq {} || $dh eq {} || $rst eq {} || $not_br eq {} || $bq_rst eq {}} {
  fail "bvalid_q's AO32 [$next_cell getName] does not take ah, dh, rst, !br and bq & rst"
}
# The B pin that is not !br must be bq & rst, an AND2 of the inverse of bvalid_q's QN and rst
lassign [source_of [lindex $bq_rst 1]] and_cell and_pin
if {$and_cell eq "port" || ![regexp {^AND2x} [[$and_cell getMaster] getName]]} {
  fail "bvalid_q's AO32 has no bq & rst on its B pins"
}
set and_inputs [list [pin_net $and_cell A] [pin_net $and_cell B]]
set found_bq 0
set found_rst 0
foreach net $and_inputs {
  if {[inverts $net [$bvalid_flop getName]]} {
    set found_bq 1
  } elseif {[lindex [source_of $net] 0] eq [lindex [source_of [lindex $rst 1]] 0]} {
    set found_rst 1
  }
}
if {!$found_bq || !$found_rst} {
  fail "the AND2 [$and_cell getName] on bvalid_q's AO32 is not bq & rst"
}
puts "eco_function: bvalid_q's next state is [$next_cell getName]: ah [lindex $ah 0], dh [lindex $dh 0], rst [lindex $rst 0], !br [lindex $not_br 0]"

# awready and wready leave the slave through the reset gates (bits 4 and 3), each an AND2 with axil_rst_n.
# Their other input comes from an AND4 of rst, !ah (or !dh), !bq and !blocked, whose output net also feeds
# the address (or data) held flop's next state.
proc ready_source {gate held_flop} {
  set gate_cell [cell_of $gate]
  foreach pin {A B} {
    lassign [source_of [pin_net $gate_cell $pin]] inst inst_pin
    if {$inst eq "port"} continue
    if {![regexp {^AND4x} [[$inst getMaster] getName]]} {
      fail "$gate/$pin does not come from an AND4"
    }
    set inputs [lmap input {A B C D} { source_of [pin_net $inst $input] }]
    if {[list $held_flop QN] ni $inputs || [list $::bvalid_flop QN] ni $inputs} {
      fail "the AND4 [$inst getName] behind $gate does not take the held flop's and bvalid_q's QN"
    }
    return $inst
  }
  fail "$gate has no AND4 behind it"
}
set awready_cell [ready_source {u_axil_reset_gate.g_bit[4].u_and} $address_flop]
set wready_cell [ready_source {u_axil_reset_gate.g_bit[3].u_and} $data_flop]
puts "eco_function: awready from [$awready_cell getName], wready from [$wready_cell getName]"

extract_and_constrain
report_round eco_function_before $eco_dir/eco_function_before.rpt

# Layout before the edit
set original_cells {}
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set original_pins {}
foreach net [$block getNets] {
  dict set original_pins [$net getName] [lsort [lmap pin [$net getITerms] { $pin getId }]]
}

# The edit
proc new_cell {master name} {
  set found [$::db findMaster $master]
  if {$found eq "NULL"} {
    fail "no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    fail "a cell $name is already there"
  }
  return [odb::dbInst_create $::block $found $name]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "a net $name is already there"
  }
  return [odb::dbNet_create $::block $name]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set prefix eco_write_response
set new_cells {}

# response_due, scanned between bvalid_q and the flop before it on its chain, on bvalid_q's clock leaf
# and scan enable
set due_flop [new_cell SDFHx1_ASAP7_75t_L {u_axil_slave.response_due$_DFF_P_}]
set due_next [new_net ${prefix}_due_next]
set not_rd [new_net ${prefix}_not_due]
connect $due_flop CLK [pin_net $bvalid_flop CLK]
connect $due_flop SE [pin_net $bvalid_flop SE]
connect $due_flop SI [pin_net $bvalid_flop SI]
connect $due_flop D $due_next
connect $due_flop QN $not_rd
connect $bvalid_flop SI $not_rd
lappend new_cells $due_flop

set gate [new_cell AND3x1_ASAP7_75t_L ${prefix}_due_and]
connect $gate A [lindex $rst 1]
connect $gate B [lindex $ah 1]
connect $gate C [lindex $dh 1]
connect $gate Y $due_next
lappend new_cells $gate

set rd [new_net ${prefix}_due]
set gate [new_cell INVx1_ASAP7_75t_L ${prefix}_due_inv]
connect $gate A $not_rd
connect $gate Y $rd
lappend new_cells $gate

# G = rst & (!ah | !dh)
set g_net [new_net ${prefix}_idle]
set gate [new_cell OA21x2_ASAP7_75t_L ${prefix}_idle_oa]
connect $gate A1 $not_ah
connect $gate A2 $not_dh
connect $gate B [lindex $rst 1]
connect $gate Y $g_net
lappend new_cells $gate

# H = ah & dh | !br
set h_net [new_net ${prefix}_hold]
set gate [new_cell AO21x1_ASAP7_75t_L ${prefix}_hold_ao]
connect $gate A1 [lindex $ah 1]
connect $gate A2 [lindex $dh 1]
connect $gate B [lindex $not_br 1]
connect $gate Y $h_net
lappend new_cells $gate

connect $next_cell [lindex $rst 0] $g_net
connect $next_cell [lindex $dh 0] $rd
connect $next_cell [lindex $ah 0] $not_bq
connect $next_cell [lindex $not_br 0] $h_net

# The readies: the AND4's output net keeps its loads and its name, and is driven by an AND2 of the
# AND4 and !rd
foreach {ready_cell name} [list $awready_cell awready $wready_cell wready] {
  set ready_net [pin_net $ready_cell Y]
  set frozen_net [new_net ${prefix}_${name}_frozen]
  connect $ready_cell Y $frozen_net
  set gate [new_cell AND2x2_ASAP7_75t_L ${prefix}_${name}_and]
  connect $gate A $frozen_net
  connect $gate B $not_rd
  connect $gate Y $ready_net
  lappend new_cells $gate
}
puts "eco_function: [llength $new_cells] cells added"

# Placement
# Fillers and decaps within a window around bvalid_q give way, the window growing until the free width
# in it is three times that of the new cells; the new cells start at bvalid_q and only they are legalized.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set needed 0
foreach inst $new_cells {
  incr needed [[$inst getMaster] getWidth]
}
set anchor [$bvalid_flop getLocation]
set removed_fillers {}
for {set half 2000} {$half <= 20000} {incr half 1000} {
  set free 0
  set window_fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    if {abs($x - [lindex $anchor 0]) <= $half && abs($y - [lindex $anchor 1]) <= $half / 2} {
      lappend window_fillers $inst
      incr free [[$inst getMaster] getWidth]
    }
  }
  if {$free >= 3 * $needed} break
}
if {$free < 3 * $needed} {
  fail "no room for the new cells near bvalid_q"
}
foreach inst $window_fillers {
  lappend removed_fillers [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco_function: [llength $removed_fillers] fillers removed within [expr {$half / 1000.0}] um of bvalid_q"
foreach inst $new_cells {
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
}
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original_cells $name]
      && [dict get $original_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    fail "$name moved or changed"
  }
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco_function: %s at %.3f %.3f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Nets to route again: those whose pins changed, and those of the new cells
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lsort [lmap pin [$net getITerms] { $pin getId }]]
  if {![dict exists $original_pins [$net getName]] || [dict get $original_pins [$net getName]] ne $pins} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getSigType] eq "CLOCK" || [$net getName] in $trunk_nets} {
    puts "eco_function: clock net [$net getName] takes a new sink"
  }
}
puts "eco_function: [llength $touched] nets to route again: [lsort [lmap net $touched { $net getName }]]"

# Patched route, as the frozen flow's closing round: the touched nets' wires go, the incremental global
# route and the detailed router lay them again, and up to two further passes route the nets at each
# marker again.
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
  set report $::eco_dir/eco_function_drc$pass.rpt
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $report \
    -droute_stop_file $::eco_dir/eco_function.stop \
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
  puts "eco_function: pass $pass left $violations routing violations"
  return $violations
}

set violations [route_again $touched 0]
for {set pass 1} {$violations && $pass <= 2} {incr pass} {
  set violations [route_again [lsort -unique $marker_nets] $pass]
}
if {$violations} {
  write_db $eco_dir/eco_function_failed.odb
  fail "$violations routing violations left, see $eco_dir/eco_function_drc[expr {$pass - 1}].rpt"
}

# Fill of the window, under names of the ECO's own, and the supplies
set filler_cells {}
foreach flavor {L SL R} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavor
  }
}
set cells_before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $filler_cells
puts "eco_function: [expr {[llength [$block getInsts]] - $cells_before}] fillers added"
check_placement -verbose
global_connect
check_supplies $block
check_macros $block

extract_and_constrain
report_round eco_function_after $eco_dir/eco_function_after.rpt
with_output_to_variable paths {
  foreach scene {SS FF} {
    report_checks -path_delay min_max -scenes $scene -through [get_pins -of_objects [get_cells "$prefix* u_axil_slave.response_due*"]] \
      -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew}
  }
  report_check_types -max_slew -max_capacitance -violators -scenes $scenes
}
set report [open $eco_dir/eco_function_paths.rpt w]
puts $report $paths
close $report
set report [open $eco_dir/eco_function_removed.txt w]
puts $report [join [lsort $removed_fillers] "\n"]
close $report

# Layout, netlist and parasitics, as the final stage writes them
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $fillers] $eco_dir/final.v
extract_parasitics -ext_model_file $rcx_rules
foreach spef_corner {SS TT FF} {
  write_spef $eco_dir/egress_merger_$spef_corner.spef
}

# Top global and detailed routing

set build_dir $::env(BUILD_DIR)
set views_dir $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

set timing_corners {SS FF}
source flow/common/platform.tcl
source flow/top/checks.tcl
read_lef $views_dir/link_slice.lef
foreach view_corner $timing_corners {
  read_liberty -corner $view_corner $views_dir/link_slice_$view_corner.lib
}
read_db $build_dir/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# Both modes
# Shift is repaired here too, so that its hold buffers are placed before detailed routing. Left to the
# ECO, about a thousand of them could not be routed in the full channel mouths (top run 15).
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
source flow/top/hold_sets.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layers {M6 M7}

# Clock trunk on the upper layers
# The trunk, its chains, taps, feeds and pads were balanced with M6 and M7 wires, and the slices' clk pins
# sit over 300 ps down them: routed lower, they came 15 to 30 ps later.
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]

# Pad chains
# The balance pads inherit the double-spacing rule of the gate or root net they were put on, although each
# of their nets spans a cell or two. In top run 12, 41 such nets sat in the west end of the channel above
# u_slice7, where the router left its last faults, so they are routed on the default rule.
set unruled 0
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr unruled
    }
  }
}
puts "route: $unruled pad nets on the default rule"

# Strap at the left edge
# The grid's first M5 strap, 0.2 um from the die's left edge, has M4 via pads that short the link pins of
# u_slice6 and u_slice7. It goes here, after placement: taken out of the grid script, it moved every cell
# and that placement routed far worse (10,380 markers in the third pass against 2,479).
set edge_limit [ord::microns_to_dbu 0.5]
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $edge_limit} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "route: $removed grid shapes removed at the left edge"

# Slice corners
# Every net that leaves a channel for the vertical channel turns at a slice's corner, and in top runs 12
# and 14 the router left its last faults within about 1 um of those corners, among cell pins. A square of
# 3 um at each corner that faces the vertical channel is kept free of cells.
# The end caps stay where they are, so the blockage is laid row by row around them.
proc clear_box {x0 y0 x1 y1} {
  foreach row [$::block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] >= $y1 || [$rbox yMax] <= $y0} continue
    set spans [list [list [expr {max($x0, [$rbox xMin])}] [expr {min($x1, [$rbox xMax])}]]]
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} continue
      set ibox [$inst getBBox]
      if {[$ibox yMin] >= [$rbox yMax] || [$ibox yMax] <= [$rbox yMin]} continue
      if {[$ibox xMin] >= $x1 || [$ibox xMax] <= $x0} continue
      set kept {}
      foreach span $spans {
        lassign $span a b
        if {[$ibox xMax] <= $a || [$ibox xMin] >= $b} { lappend kept $span; continue }
        if {[$ibox xMin] > $a} { lappend kept [list $a [$ibox xMin]] }
        if {[$ibox xMax] < $b} { lappend kept [list [$ibox xMax] $b] }
      }
      set spans $kept
    }
    foreach span $spans {
      lassign $span a b
      if {$b > $a} {
        odb::dbBlockage_create $::block $a [$rbox yMin] $b [$rbox yMax]
      }
    }
  }
}

set corner_half [ord::microns_to_dbu 1.5]
set die [$block getDieArea]
set cleared 0
for {set k 0} {$k < 8} {incr k} {
  set box [[$block findInst u_slice$k] getBBox]
  set x [expr {$k < 6 ? [$box xMax] : [$box xMin]}]
  foreach y [list [$box yMin] [$box yMax]] {
    if {$y == [$die yMin] || $y == [$die yMax]} continue
    clear_box [expr {$x - $corner_half}] [expr {$y - $corner_half}] [expr {$x + $corner_half}] \
      [expr {$y + $corner_half}]
    incr cleared
  }
}
detailed_placement
check_placement -verbose
puts "route: $cleared slice corners cleared of cells"

# Global route
# Without -allow_congestion an overflow stops the run here.
global_route -verbose -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage groute $build_dir/route_groute.rpt

# Repair on the global routes
# No repair_design here: on global routes it buffers every net that crosses a slice for sharper edges,
# 22,000 buffers on the first try, which the channels could not route. Limits are checked on the
# extracted layout instead.

# Hold buffers of the tree stage
# Hold is repaired again here on the global routes, which read FF hold within 2 ps of the extracted layout
# at nine endpoints in ten (top run 12). The tree stage's estimate took the clocks of some regions up to
# 43 ps late, so its buffers left 70 to 85 ps of spare hold on the fabric_time registers, at the cost of
# their setup, and filled the channel mouths around u_slice7. They are taken out first.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
global_route -start_incremental
if {[llength $hold_buffers]} {
  remove_buffers {*}$hold_buffers
}
global_route -end_incremental
puts "route: [llength $hold_buffers] hold buffers of the tree stage removed"
estimate_parasitics -global_routing
report_stage groute_unpadded $build_dir/route_unpadded.rpt

# The setup margin covers the 34 ps by which the extracted layout of top run 15 read worse than its global
# routes. The shift hold paths out of the register domain and from the scan enable get the margins that the
# ECO gives them on the extracted layout, for the reasons given there. Every end of the register domain
# under its margin is padded, not only those that miss: mended only where they missed, its ends into the
# register file's counters met hold on the global routes of top run 16 and missed by up to 25.1 ps at FF in
# shift on sign-off's extraction of the routed layout (100 ends).
# Limits are left to the ECO. Buffered here on the global routes (16 nets, top run 20), they cost 123 ps
# of setup at one end and the ECO's route on that layout did not close.
global_route -start_incremental
repair_failing_setup 30
repair_hold -hold_margin 10
repair_hold_on $block [register_domain_nets $block] 45
repair_hold_on $block [scan_enable_nets $block] 25 -hold_missed_only
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage groute_repaired $build_dir/route_repaired.rpt
report_insertion $views_dir $build_dir/route_insertion.rpt

# Fill
# Decaps and fillers go in before detailed routing, since their M1 shapes would otherwise meet the
# router's pin wires. Each threshold flavour has its own implant, so each needs its own fillers.
set filler_cells {}
foreach flavor {L SL R} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavor
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $block

# Tracks for the right-hand slices
# The vertical channel is 44 rows wide, which is not a whole number of M5 pitches, so the north pins of
# u_slice6 and u_slice7 lie half a pitch off the column's M5 tracks. A second M5 pattern over their
# width gives the router tracks through them. It is added after global routing, whose capacity it would
# otherwise double there.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set quadrant [[$block findInst u_slice6] getBBox]
set pin_x [[[[[$block findInst u_slice6] getMaster] findMTerm clk] getBBox] xCenter]
set pin_x [expr {[$quadrant xMin] + $pin_x}]
if {($pin_x - $m5_origin) % $m5_step} {
  set first [expr {$pin_x - (($pin_x - [$quadrant xMin]) / $m5_step) * $m5_step}]
  $m5_grid addGridPatternX $first [expr {[$quadrant dx] / $m5_step}] $m5_step
  puts "route: second M5 pattern from [expr {$first / 1000.0}] um over the right-hand slices"
}

# The router's forecast for this placement, to the log
forecast_routing $build_dir/route_routability.rpt

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $build_dir/route_drc.rpt \
  -verbose 1

# The database is written before extraction, which drops the router's patches.
write_db $build_dir/route.odb

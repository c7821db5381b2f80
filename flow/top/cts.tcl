# Top clock tree and repair after it

set build_dir $::env(BUILD_DIR)
set views_dir $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

set timing_corners {SS FF}
source flow/common/platform.tcl
source flow/top/checks.tcl
source flow/top/scan_order.tcl
read_lef $views_dir/link_slice.lef
foreach view_corner $timing_corners {
  read_liberty -corner $view_corner $views_dir/link_slice_$view_corner.lib
}
read_db $build_dir/placed.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_constraints constraints/egress_merger.sdc
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layers {M6 M7}

hold_column_links $block

# Clock cells
# LVT buffers alone, as in the slice, so that both levels' trees move together between corners.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set delay_master BUFx4_ASAP7_75t_L

proc clock_buffer {name input x y} {
  set buffer [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Clock pins
# The tree builder balances the slices' clk pins against the registers with the slices' own latency
# added, and pads every register up to the slowest slice, about 650 ps at SS. The slices' clk pins, the
# divider and the clock mux therefore leave the port's net and hang on feed buffers of a hand-built
# trunk, and the registers and clock gates on region roots from which the tree builder makes the leaves.
# Feeds and region roots are padded afterwards until every slice's registers and every region meet at
# one mean arrival.
set clock_net [[$block findBTerm core_clk] getNet]
set slice_pins {}
for {set k 0} {$k < 8} {incr k} {
  set pin [[$block findInst u_slice$k] findITerm clk]
  $pin disconnect
  lappend slice_pins $pin
}
set divider [$block findInst {u_clock_reset.u_divider.divided$_DFF_P_}]
if {$divider eq "NULL"} {
  error "cts: no divider flop"
}
set divider_pin [$divider findITerm CLK]
set mux_pin [[$block findInst u_clock_reset.u_axil_clock_mux.u_mux] findITerm B1]
if {[$mux_pin getNet] ne $clock_net} {
  error "cts: the register clock's mux does not take core_clk on B1"
}
set register_pins {}
foreach pin [$clock_net getITerms] {
  if {$pin ne $divider_pin && $pin ne $mux_pin} {
    lappend register_pins $pin
  }
  $pin disconnect
}

set column_east [[[$block findInst u_slice0] getBBox] xMax]
set quadrant_west [[[$block findInst u_slice6] getBBox] xMin]
set channel_middle [expr {($column_east + $quadrant_west) / 2}]
set slice_height [[[$block findInst u_slice0] getBBox] dy]
set slice_pitch [expr {[[[$block findInst u_slice4] getBBox] yMin] - [[[$block findInst u_slice5] getBBox] yMin]}]
set half_channel [expr {($slice_pitch - $slice_height) / 2}]
proc channel_y {k} {
  expr {[[[$::block findInst u_slice$k] getBBox] yMax] + $::half_channel}
}

# Trunk and chains
# Up the vertical channel there is a buffer in every channel. Fed from the trunk alone, the lower
# channels' registers would come up to 250 ps early and need as much padding, which shrinks to about
# 150 ps at FF and leaves them early there. Chains back down from the trunk give each slice and region a
# source nearer its own need instead: a slice about four stages from the root, a channel's registers about
# six, and the output stage, whose gates and deep trees take the longest, two.
proc east_end {k offset} {
  expr {$k >= 4 ? $::channel_middle - $offset : $::column_east - 1000 - $offset}
}
set spine [dict create]
dict set spine root [clock_buffer clock_root $clock_net [east_end 5 0] [channel_y 5]]
set below root
foreach k {4 3 2 1 0} {
  dict set spine trunk_$k [clock_buffer clock_trunk_$k [dict get $spine $below] [east_end $k 0] [channel_y $k]]
  set below trunk_$k
}

# The trunk itself drives only the next stage and one branch buffer a channel, so that the far slices
# are not slowed by the loads of the near ones.
dict set spine trunk_5 [dict get $spine root]
foreach k {5 4 3 2 1 0} {
  dict set spine branch_$k [clock_buffer clock_branch_$k [dict get $spine trunk_$k] [east_end $k 800] [channel_y $k]]
}
foreach {name parent k} {
  down_1_2 branch_1 2   down_1_3 down_1_2 3
  down_2_3 branch_2 3   down_2_4 down_2_3 4
  down_3_4 branch_3 4   down_3_5 down_3_4 5
  turn_0 branch_0 0     turn_1 turn_0 1
} {
  set offset [expr {[string match turn_* $name] ? 1500 : 1500 * [string index $name 5]}]
  dict set spine $name [clock_buffer clock_$name [dict get $spine $parent] [east_end $k $offset] [channel_y $k]]
}

# Register region sources, each through a tap buffer in its channel
set tap {}
foreach {region source k} {ch0 turn_0 0 ch1 turn_1 1 ch2 down_1_2 2 ch3 down_1_3 3 ch4 down_2_4 4 ch5 down_3_5 5} {
  dict set tap $region [clock_buffer clock_tap_$region [dict get $spine $source] [east_end $k 6000] [channel_y $k]]
}
dict set tap output [dict get $spine branch_3]

# Slice feeds
# u_slice0, the farthest, is fed straight from the trunk a channel lower, which saves a buffer. u_slice1
# shares that source and u_slice3 takes its own channel's branch: on longer chains they came last and
# set every other sink's target about 8 ps later.
# Every clk pin is driven by a stub buffer of one size, three rows above it, so that all eight pins see the
# clock edge for which the slice's latency model is given. With a pin fed from the end of a long wire or
# from a pad, four slices came 17 to 25 ps later inside than the others.
set stub_master [$db findMaster BUFx8_ASAP7_75t_L]
set feeds {}
foreach k {0 1 2 3 4 5 6 7} channel {0 1 2 3 4 5 4 5} source {trunk_1 trunk_1 branch_2 branch_3 down_3_4 branch_4 down_3_4 branch_4} {
  if {$k < 6} {
    set x [expr {$column_east - 6000}]
  } else {
    set x [expr {$quadrant_west + 2000}]
  }
  set feed [clock_buffer clock_feed_slice$k [dict get $spine $source] $x [channel_y $channel]]
  set pin [lindex $slice_pins $k]
  set stub [odb::dbInst_create $block $stub_master clock_stub_slice$k]
  set stub_net [odb::dbNet_create $block clock_stub_slice${k}_clk]
  $stub_net setSigType CLOCK
  [$stub findITerm A] connect $feed
  [$stub findITerm Y] connect $stub_net
  $pin connect $stub_net
  set pin_x [[$pin getBBox] xCenter]
  set stub_y [expr {[[$pin getBBox] yMax] + 3 * 270}]
  $stub setLocation [expr {$pin_x - [$stub_master getWidth] / 2 - ($pin_x - [$stub_master getWidth] / 2) % 54}] \
    [expr {$stub_y - $stub_y % 270}]
  $stub setPlacementStatus PLACED
  dict set feeds u_slice$k $feed
}

# The divider is fed early, by the time that its flop, buffer, clock mux and the register clock's tree take.
set feed [clock_buffer clock_feed_divider [dict get $spine root] {*}[$divider getLocation]]
$divider_pin connect $feed
dict set feeds divider $feed

# In shift the clock mux passes core_clk to the register domain. Its input shares the divider's feed, so
# that domain comes only the divider's own delay earlier in shift than in func. On a register region it
# came about 240 ps after the core registers, and shift paths between the domains missed hold.
$mux_pin connect $feed

# Register regions
# A register belongs to the channel whose band holds it, and the rest to the output stage.
set output_floor [expr {[[[$block findInst u_slice6] getBBox] yMax] + 2 * $half_channel}]
proc region_of {x y} {
  set band [expr {$y / $::slice_pitch}]
  if {$y - $band * $::slice_pitch >= $::slice_height} {
    set channel [expr {5 - $band}]
    if {$channel >= 4 || $x < $::column_east} {
      return ch$channel
    }
  }
  return output
}
# The tree builder balances a clock gate's pin against the registers and not the registers behind it, which
# came 40 to 160 ps later. Gates therefore get region roots apart from the registers.
set members {}
foreach pin $register_pins {
  lassign [[$pin getInst] getLocation] x y
  set region [region_of $x $y]
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    append region _gates
  }
  dict lappend members $region $pin
}
set regions {}
dict for {region pins} $members {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  # The register file's gates in the bottom channels sit over deep trees of their own, and a source that
  # suits their channel's plain registers left them 40 to 50 ps late. They take the earlier branch above
  # u_slice4 and are padded up instead.
  if {$region in {ch4_gates ch5_gates}} {
    set source [dict get $spine branch_4]
  } else {
    set source [dict get $tap [string map {_gates {}} $region]]
  }
  set net [clock_buffer clock_region_$region $source [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach pin $pins {
    $pin connect $net
  }
  dict set regions $region $net
  puts "cts: region $region has $count clock pins"
}
detailed_placement

# Register trees
# Gated nets are named too, or the tree builder leaves them without a tree.
set axil_net [[[$block findInst u_clock_reset.u_axil_clock_mux.u_mux] findITerm Y] getNet]
set tree_nets [list [$axil_net getName]]
dict for {region net} $regions {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 30 \
  -no_inverters
detailed_placement

# Balance
# Arrivals are taken on global routes, with every wire of the trunk, chains, taps, feeds and pads kept to
# M6 and M7 as the router will be told. Estimated from placement they came 15 to 30 ps early.
proc settle_parasitics {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[string match clock_* [$inst getName]]} {
      lappend nets [[[$inst findITerm Y] getNet] getName]
    }
  }
  set_net_routing -layers M6-M7 [get_nets $nets]
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Midpoints of early and late arrival at SS, in ps. Each register counts into the region whose root
# drives its tree, found through the tree's buffers and gates.
uplevel #0 [list source $views_dir/link_slice_clock.tcl]
set pad_delay 26.0

# Group of a register for the balance: the clock gate nearest above it, or else its region root. A register
# of the register clock, behind a clock gate of its own or not, is left to that clock.
proc group_of {inst} {
  set gate ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm A]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach load [[$pin getNet] getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]] && $gate eq ""} {
      set gate gate:[$driver getName]
    }
    if {[string match clock_region_* [$driver getName]]} {
      return [expr {$gate ne "" ? $gate : [string range [$driver getName] 13 end]}]
    }
    if {[$driver getName] eq "u_clock_reset.u_axil_clock_mux.u_mux"} {
      return axil
    }
    set inst $driver
  }
  return ""
}

proc middle {pin clock} {
  set arrival [clock_arrival $pin $clock SS]
  if {![llength $arrival]} {
    error "cts: no $clock arrival at [get_full_name $pin]"
  }
  expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}
}

proc mean_arrivals {} {
  set sums {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || $inst eq $::divider} continue
    set region [group_of $inst]
    if {$region eq "axil"} continue
    if {$region eq ""} {
      error "cts: [$inst getName] ([[$inst getMaster] getName]) hangs on no region root"
    }
    dict lappend sums $region [middle $pin core_clk]
  }
  set means {}
  dict for {region values} $sums {
    dict set means $region [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  for {set k 0} {$k < 8} {incr k} {
    dict set means u_slice$k [expr {[middle [get_pins u_slice$k/clk] core_clk] + $::link_slice_insertion(SS,mean)}]
  }
  set values {}
  foreach pin [all_registers -clock_pins -clock axil_clk] {
    lappend values [middle $pin axil_clk]
  }
  dict set means divider [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return $means
}

# The pad of a region, gate or feed is a chain of buffers. A slice's pads stand beside its stub buffer and
# drive it, so that the trunk keeps its load and the east end of each channel, which has no room left, takes
# nothing. Other pads stand ahead of their root buffer or gate.
proc pad {name count} {
  if {[string match u_slice* $name]} {
    set stub [$::block findInst clock_stub_slice[string range $name 7 end]]
    lassign [$stub getLocation] x y
    set x [expr {$x + 6000}]
    set load "[$stub getName]/A"
  } elseif {[string match gate:* $name]} {
    set gate [$::block findInst [string range $name 5 end]]
    lassign [$gate getLocation] x y
    set load "[$gate getName]/CLK"
  } else {
    set root [$::block findInst clock_[expr {$name eq "divider" ? "feed_divider" : "region_$name"}]]
    lassign [$root getLocation] x y
    set load "[$root getName]/A"
  }
  for {set i 0} {$i < $count} {incr i} {
    set serial [llength [$::block getInsts]]
    insert_buffer -buffer_cell $::delay_master -load_pins [list [get_full_name [get_pins $load]]] \
      -buffer_name clock_pad_$serial -net_name clock_pad_$serial \
      -location [list [expr {$x / 1000.0 - 2.0}] [expr {$y / 1000.0}]]
  }
}

# Target
# Every region, slice and the divider aim at the latest mean of the regions and slices. A clock gate whose
# registers come later still, as the output buffer's deep ones do, stays where it is, and so does the
# register clock if its divider, fed from the root, cannot come earlier. A pad adds about 26 ps, so a
# name is only padded while it is three quarters of a pad short, since a late arrival costs insertion and
# an early one only skew. The rest is trimmed by a smaller root or feed buffer, one size a round, which is
# taken back where it overshoots.
#
# The register clock aims 40 ps after the rest. Balanced to the same target here, its registers came 30 ps
# before the earliest core register at SS in the routed layout and 39 ps before it at FF, since routing and
# the ECO's port buffer shortened its path through the divider and the clock mux more than the others; both
# clocks then spread 107.6 ps at FF. Its setup paths into the core had 120 ps to spare at SS.
set divider_lag 40.0
proc goal {name} {
  expr {$name eq "divider" ? $::target + $::divider_lag : $::target}
}
set pads {}
for {set round 1} {$round <= 3} {incr round} {
  settle_parasitics
  set means [mean_arrivals]
  if {$round == 1} {
    # A channel's registers that come after every slice, as their tree's depth varies with the placement,
    # move their tap to the branch of their channel, which is about two stages earlier, and are padded.
    set slice_latest [tcl::mathfunc::max {*}[dict values [dict filter $means key u_slice*]]]
    set moved 0
    foreach region {ch0 ch1 ch2 ch3 ch4 ch5} {
      if {![dict exists $means $region] || [dict get $means $region] <= $slice_latest + 5.0} continue
      set pin [[$block findInst clock_tap_$region] findITerm A]
      $pin disconnect
      $pin connect [dict get $spine branch_[string index $region 2]]
      puts [format "cts: %s at %.1f ps moves to the branch above it" $region [dict get $means $region]]
      incr moved
    }
    if {$moved} {
      settle_parasitics
      set means [mean_arrivals]
    }
    set target [tcl::mathfunc::max {*}[dict values [dict remove $means divider {*}[dict keys $means gate:*]]]]
    set first $means
  }
  set added 0
  dict for {name mean} $means {
    # Each name's own gain per pad, once it has some. A slice's first pad takes the slow edge of the long
    # wire from its feed and adds about 40 ps.
    set delay [expr {[string match u_slice* $name] ? 40.0 : $pad_delay}]
    if {[dict exists $pads $name] && [dict get $pads $name] > 0} {
      set delay [expr {max(10.0, ($mean - [dict get $first $name]) / [dict get $pads $name])}]
    }
    set count [expr {int(floor(([goal $name] - $mean) / $delay + 0.25))}]
    puts [format "cts: round %d %s %.1f ps against %.1f, %d pads" $round $name $mean [goal $name] $count]
    if {$count > 0} {
      pad $name $count
      dict incr pads $name $count
      incr added $count
    }
  }
  if {!$added} break
}

proc root_of {name} {
  if {[string match u_slice* $name]} {
    return [$::block findInst clock_feed_slice[string range $name 7 end]]
  } elseif {$name eq "divider"} {
    return [$::block findInst clock_feed_divider]
  } elseif {[string match gate:* $name]} {
    return NULL
  }
  return [$::block findInst clock_region_$name]
}
set sizes {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set settled {}
for {set round 1} {$round <= 4} {incr round} {
  settle_parasitics
  set means [mean_arrivals]
  set trimmed {}
  dict for {name mean} $means {
    set root [root_of $name]
    if {$root eq "NULL" || $name in $settled || [goal $name] - $mean < 5.0} continue
    set size [lsearch $sizes [[$root getMaster] getName]]
    if {$size < 0 || $size == [llength $sizes] - 1} continue
    $root swapMaster [$db findMaster [lindex $sizes $size+1]]
    dict set trimmed $name [lindex $sizes $size]
  }
  if {![dict size $trimmed]} break
  settle_parasitics
  set means [mean_arrivals]
  dict for {name size} $trimmed {
    if {[dict get $means $name] > [goal $name] + 5.0} {
      [root_of $name] swapMaster [$db findMaster $size]
      lappend settled $name
    }
    puts [format "cts: trim %d %s %.1f ps against %.1f" $round $name [dict get $means $name] [goal $name]]
  }
}
settle_parasitics

# Scan chains along the tree
reorder_scan_chains $block 32 4

# Repairs keep to the built clock network.
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

set ::clock_tree_built 1
read_constraints constraints/egress_merger.sdc
global_route -allow_congestion
estimate_parasitics -global_routing
report_insertion $views_dir $build_dir/cts_tree_insertion.rpt
write_db $build_dir/cts_tree.odb

# Port budgets against the built tree
report_stage tree $build_dir/cts_tree.rpt

# Repair at SS and FF
# Limits are repaired on the placement's estimate, since on global routes repair_design buffers every
# net over a slice. Timing is repaired on global routes.
estimate_parasitics -placement
repair_design
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_failing_setup 10
repair_hold -hold_margin 10
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
check_macros $block
global_connect
check_supplies $block

# Reports
estimate_parasitics -global_routing
report_design_area
report_stage cts $build_dir/cts.rpt
report_insertion $views_dir $build_dir/cts_insertion.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/cts.odb

# Link slice clock tree and repair after it

set timing_corners {SS FF}
source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/slice/checks.tcl

read_db $::env(RESULTS_DIR)/placed.odb
set block [ord::get_db_block]
read_constraints constraints/$design_name.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Port buffers
# Every input that meets logic gets a buffer of its own, kept from later
# repair, because sign-off wants a buffer at each switching port.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq $clock_port || $net eq "NULL"} continue
  set bare 0
  foreach pin [$net getITerms] {
    if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "cts: $port_buffers input ports buffered"
detailed_placement

# Clock wires on M5, where the trunks are routed, in place of the platform's average
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder gives macros a tree of their own, balanced apart from the
# registers. The SRAMs' clock pins therefore leave the clock net while the
# register tree is built, and are hung on it afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# Register tree
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew \
  -no_inverters

# Leaves of the ungated tree: nets reached from the clock port through
# buffers alone that drive register clock pins
proc register_leaves {block port} {
  set leaves {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set next [[[$pin getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[string match SDF* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "cts: net [$net getName] has no driver"
}

# Each SRAM gets a buffer of its own, fed from the net above the nearest leaf
# buffer. The clock pin's 25 fF would slow a shared leaf and its registers.
set leaves [register_leaves $block $clock_port]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach pin $sram_pins {
  set x [[$pin getBBox] xCenter]
  set y [[$pin getBBox] yCenter]
  set best ""
  foreach net $leaves {
    lassign [[driver_of $net] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed [[[driver_of $best] findITerm A] getNet]
  set sram [$pin getInst]
  set name "clkbuf_sram_$index"
  incr index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - [ord::microns_to_dbu $sram_clock_buffer_offset]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s behind %s, fed from %s" [$sram getName] $sram_clock_pin $name [$feed getName]]
}
detailed_placement

# Port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/$design_name.sdc
free_scan_enable
report_insertion $::env(RESULTS_DIR)/cts_tree_insertion.rpt
report_stage tree $::env(RESULTS_DIR)/cts_tree.rpt

# Repair at SS and FF
# scan_en, free from here on, gets its buffer tree in repair_design.
repair_design
repair_timing -setup -setup_margin $setup_margin
tighten_link_hold
repair_timing -hold -hold_margin $hold_margin
tighten_link_hold 0
detailed_placement
check_placement -verbose
global_connect
check_supplies $block

# Reports
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency
report_stage cts $::env(RESULTS_DIR)/cts.rpt
report_insertion $::env(RESULTS_DIR)/cts_insertion.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/cts.odb

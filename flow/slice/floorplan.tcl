# Link slice floorplan

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/slice/settings.tcl

read_verilog $::env(RESULTS_DIR)/synth.v
link_design $design_name
read_sdc constraints/$design_name.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# Measured area
# Flops count at the size of their scan twins, which replace them below.
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The height is a whole number of rows and the width a whole number of steps,
# both rounded up from the area at the target utilization.
set core_area [expr {($cell_area + $sram_area) / $core_utilization}]
set rows [expr {int(ceil(sqrt($core_area * $outline_aspect) / $row_height))}]
set height [expr {$rows * $row_height}]
set steps [expr {int(ceil($core_area / $height / $width_step))}]
set width [expr {$steps * $width_step}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, outline %.3f x %.3f um (%d rows), utilization %.1f%%" \
  $cell_area $sram_area $width $height $rows [expr {100 * ($cell_area + $sram_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs
# The macros stand along the south edge, each at the east end of an equal
# slot, so that the pins on its west side face a channel of their own with
# room for hold buffers. The header SRAM goes west, where the receiver sits,
# then the payload SRAMs in name order.
set named {}
foreach inst $srams {
  lappend named [list [[$inst getMaster] getName] [$inst getName] $inst]
}
set ordered {}
foreach master [list fakeram7_128x64 fakeram_256x64] {
  foreach entry [lsort -index 1 $named] {
    if {[lindex $entry 0] eq $master} {
      lappend ordered [lindex $entry 2]
    }
  }
}
set slot [expr {$width / [llength $ordered]}]
set index 0
foreach inst $ordered {
  set macro_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {($index + 1) * $slot - $macro_width}]
  set x [expr {floor($x / $width_step) * $width_step}]
  if {$index == [llength $ordered] - 1} {
    set x [expr {$width - $macro_width}]
  }
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $sram_orientation
  incr index
}

source flow/slice/tapcell.tcl
source flow/slice/pdn.tcl
source flow/slice/pins.tcl

swap_scan_flops $block scan_en
global_connect

write_db $::env(RESULTS_DIR)/floorplan.odb

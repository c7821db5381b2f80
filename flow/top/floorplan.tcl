# Top floorplan

set build_dir $::env(BUILD_DIR)
set views_dir $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

source flow/common/platform.tcl
source flow/common/scan.tcl
read_lef $views_dir/link_slice.lef
read_liberty $views_dir/link_slice_$corner.lib
read_verilog $::env(NETLIST)
link_design egress_merger
read_sdc constraints/egress_merger.sdc

# Sizes in database units, from the site and the slice abstract
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} { set site $found }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set slice_master [$db findMaster link_slice]
set slice_rows [expr {int(ceil(double([$slice_master getHeight]) / $row_height))}]
set slice_sites [expr {int(ceil(double([$slice_master getWidth]) / $site_width))}]

# Every plain channel is 44 rows, and the vertical channel has the same width.
set channel [expr {44 * $row_height}]
set slice_pitch [expr {$slice_rows * $row_height + $channel}]
set half_width [expr {$slice_sites * $site_width + $channel}]
set die_width [expr {2 * $half_width}]
set die_height [expr {6 * $slice_pitch}]
set notch_y [expr {3 * $slice_pitch}]

proc microns {values} {
  lmap value $values { expr {double($value) / $::dbu} }
}

# L outline
# The upper-right quarter is left out of the die, which keeps it clear on every layer.
set outline [list 0 0 $die_width 0 $die_width $notch_y $half_width $notch_y $half_width $die_height 0 $die_height]
initialize_floorplan -die_area [microns $outline] -core_area [microns $outline] -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

# Rows on the outline
# A row on the die's bottom or top edge, or just under the notch, would have half a rail outside the die.
# Those rows go, and the one under the notch ends at the vertical channel.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_height} {
    odb::dbRow_destroy $row
  } elseif {[$box yMax] == $notch_y && [$box xMax] > $half_width} {
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL \
      [expr {($half_width - [$box xMin]) / $site_width}] $site_width
  }
}

# Slices
# The column holds u_slice0 at the top to u_slice5 at the foot, and the lower-right quadrant holds u_slice6
# above u_slice7. Each slice has a channel above its north edge.
for {set k 0} {$k < 6} {incr k} {
  set y [expr {(5 - $k) * $slice_pitch}]
  place_macro -macro_name u_slice$k -location [microns [list 0 $y]] -orientation R0 -exact
}
place_macro -macro_name u_slice6 -location [microns [list $half_width $slice_pitch]] -orientation R0 -exact
place_macro -macro_name u_slice7 -location [microns [list $half_width 0]] -orientation R0 -exact

# Rows and taps
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

source flow/top/power.tcl
source flow/top/pins.tcl

# Scan flops
# The divider's toggle flop clocks the register domain, so it keeps its plain flop and stays off the chains.
set divider [lmap cell [get_cells -hierarchical *u_divider?divided*] { get_full_name $cell }]
if {[llength $divider] != 1} {
  error "floorplan: expected one divider flop, found [llength $divider]: $divider"
}
swap_scan_flops $block scan_en $divider
global_connect

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def

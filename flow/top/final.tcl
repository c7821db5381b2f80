# Top final database, netlist and parasitics

set build_dir $::env(BUILD_DIR)
set views_dir $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

source flow/common/platform.tcl
source flow/top/checks.tcl
read_lef $views_dir/link_slice.lef
read_liberty $views_dir/link_slice_$corner.lib
read_db $build_dir/eco7.odb
set block [ord::get_db_block]

# Fill of the cleared corners
# The routing stage keeps a square at each slice corner that faces the vertical channel free of cells, with
# placement blockages, which the fill also leaves empty. In the channel's rows that such squares cut on both
# sides, the n-well then ended with no tap (sign-off's wells check on top run 21: three at x = 212.9 um).
# The blockages go here, after the last placement, and the squares are filled. Fillers have no signal pins,
# and their rails lie on the grid's M1 rails, so no wire changes.
set corner_blockages [$block getBlockages]
foreach blockage $corner_blockages {
  odb::dbBlockage_destroy $blockage
}
set filler_cells {}
foreach flavor {L SL R} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavor
  }
}
set cells_before [llength [$block getInsts]]
filler_placement $filler_cells
puts "final: [llength $corner_blockages] corner blockages removed, [expr {[llength [$block getInsts]] - $cells_before}] fillers added"
check_placement -verbose
global_connect
check_supplies $block
check_macros $block

# Port nets
# A net that reaches a port takes the port's name, as Verilog writes it. The ECO's buffer on
# axil_clk_out left the port on a new net and its old net, named after it, on the mux.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename ${name}_net
  }
  $net rename $name
  puts "final: the net of port $name renamed to it"
}

# Net names
# The floorplan's return junctions share their names with their output nets, which a Verilog module and
# the parasitics' name map cannot tell apart, so sign-off found those nets without parasitics. The nets
# take a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# Layout and netlist
# The netlist leaves out fillers and decaps, which have no signal pins.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $fillers] $build_dir/final.v

# Parasitics
# The kit has one set of extraction rules, so every corner gets the same file.
extract_parasitics -ext_model_file $rcx_rules
foreach spef_corner {SS TT FF} {
  write_spef $build_dir/egress_merger_$spef_corner.spef
}

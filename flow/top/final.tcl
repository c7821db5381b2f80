# Top final database, netlist and parasitics

set build_dir $::env(BUILD_DIR)
set views_dir $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

source flow/common/platform.tcl
source flow/top/checks.tcl
read_lef $views_dir/link_slice.lef
read_liberty $views_dir/link_slice_$corner.lib
read_db $build_dir/eco2.odb
set block [ord::get_db_block]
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

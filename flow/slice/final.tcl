# Link slice final database, netlist, parasitics and clock latency model

set timing_corners {SS FF}
source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/slice/checks.tcl

set results $::env(RESULTS_DIR)
set views $results/views
file mkdir $views

read_db $results/route.odb
set block [ord::get_db_block]
global_connect
check_supplies $block

# Layout and netlist
# The netlist leaves out fillers, which have no signal pins.
write_db $results/final.odb
write_def $results/final.def
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $fillers] $results/final.v

# Supply feed points for the drop analysis, where the top's M7 straps meet
# the M6 straps of the same net
set sources [open $results/power_sources.toml w]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
dict for {supply offset} $feed_offsets {
  set points {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      for {set x $offset} {$x < $die_width} {set x [expr {$x + $feed_pitch}]} {
        set dbu [ord::microns_to_dbu $x]
        if {$dbu >= [$box xMin] && $dbu <= [$box xMax]} {
          lappend points [format {["M6", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "final: no feed point on $supply"
  }
  puts "final: [llength $points] feed points on $supply"
  puts $sources "sources.$supply = \[\n  [join [lsort -dictionary -unique $points] ",\n  "]\n\]"
}
close $sources

# Parasitics
# The kit has one set of extraction rules, so every corner gets the same file.
extract_parasitics -ext_model_file $rcx_rules
foreach spef_corner {SS TT FF} {
  write_spef $results/${design_name}_$spef_corner.spef
}
read_spef $results/${design_name}_SS.spef

# Timing on the extracted wires
# The SPEF is read again after the constraints, whose output loads are
# otherwise timed without it.
set ::clock_tree_built 1
read_constraints constraints/$design_name.sdc
read_spef $results/${design_name}_SS.spef
report_stage final $results/final.rpt
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $results/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $results/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.rpt
report_design_area

# Clock latency model
# Earliest early and latest late arrival from clk, over every register and
# SRAM clock pin, and the mean of the registers' midpoints. They include the
# 5% derates and the constraints' port driver on clk, so they run a little
# later than the clock tree paths of the timing views, which have no driver.
report_insertion $results/final_insertion.rpt
set model [open $views/${design_name}_clock.tcl w]
puts $model "# Clock insertion of $design_name from its clk pin, routed and extracted, 5% derates and the constraints' driver on clk (ps)"
foreach corner $timing_corners {
  set low ""
  set high ""
  set sram_low ""
  set sram_high ""
  set sum 0.0
  set count 0
  foreach entry [clock_pin_arrivals $corner] {
    lassign $entry pin early late
    set low [expr {$low eq "" ? $early : min($low, $early)}]
    set high [expr {$high eq "" ? $late : max($high, $late)}]
    if {[string match */CLK $pin]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    } else {
      set sram_low [expr {$sram_low eq "" ? $early : min($sram_low, $early)}]
      set sram_high [expr {$sram_high eq "" ? $late : max($sram_high, $late)}]
    }
  }
  puts $model [format "set ${design_name}_insertion(%s,min) %.1f" $corner $low]
  puts $model [format "set ${design_name}_insertion(%s,max) %.1f" $corner $high]
  puts $model [format "set ${design_name}_insertion(%s,mean) %.1f" $corner [expr {$sum / $count}]]
  puts $model [format "set ${design_name}_insertion(%s,sram_min) %.1f" $corner $sram_low]
  puts $model [format "set ${design_name}_insertion(%s,sram_max) %.1f" $corner $sram_high]
}
close $model

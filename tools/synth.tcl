# gatesyn tools/synth.tcl LEVEL [-macro_lib FILE].. [-blackbox MODULE].. [-keep MODULE].. [-out FOLDER] [-rtl FOLDER]
# -rtl names a copy of rtl/, such as the ECO's patched one

set level [lindex $argv 0]
switch -- $level {
  slice {
    set top link_slice
    set rtl_folders {common slice}
  }
  top {
    set top egress_merger
    set rtl_folders {common slice top}
  }
  default {
    error "synth.tcl: give the level, slice or top"
  }
}
set out build/$level
set rtl_root rtl

set macro_libs {}
set blackboxes {}
set kept_modules {}
foreach {option value} [lrange $argv 1 end] {
  switch -- $option {
    -macro_lib { lappend macro_libs $value }
    -blackbox { lappend blackboxes $value }
    -keep { lappend kept_modules $value }
    -out { set out $value }
    -rtl { set rtl_root $value }
    default { error "synth.tcl: unknown option $option" }
  }
}
file mkdir $out

set_thread_count 4

# Libraries
# LVT comes first, so it sets the units (ps, fF) and gives the flops.
# RVT is read only for the port driver of the constraints and the clock
# gates that the RTL instantiates.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_flavors {LVT SLVT RVT}
foreach flavor $vt_flavors {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${flavor}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
foreach lib $macro_libs {
  read_liberty $lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef

# Barred cells
# Flops and latches without a scan twin are barred, so that layout can swap
# every register to SDFH.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *_ASAP7_75t_R
}

# Registers
# Registers keep their names and polarity, so that sign-off's RTL check
# pairs them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Inferred gates get their test enable on scan_en in layout, with the scan swap.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Layout adds no port buffers.
set_layout_estimate -no_port_buffers

# Sources
set sources [list $rtl_root/common/merger_pkg.sv]
foreach folder $rtl_folders {
  foreach file [lsort [glob -nocomplain $rtl_root/$folder/*.sv]] {
    if {$file ni $sources} {
      lappend sources $file
    }
  }
}
set box_options {}
foreach module $blackboxes {
  lappend box_options -blackbox $module
}
# Kept modules are built where they stand, with the whole design's timing, but nothing crosses their
# borders. Only the size report keeps any.
if {[llength $kept_modules] > 0} {
  set_keep_hierarchy -in_place {*}$kept_modules
}
read_rtl -top $top {*}$box_options {*}$sources

read_sdc -read_dir /opt/signoff constraints/$top.sdc

synthesize

# Results
write_netlist $out/synth.v
write_hints $out/synth_hints
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt

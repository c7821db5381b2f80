# ASAP7 views shared by the slice and the top

source flow/common/lef.tcl
set lib_dir $platform_dir/lib/NLDM

# SS for placement and setup, FF for hold. A script that sets timing_corners
# before this file gets all of them in one session, the first as the default.
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  set corner [lindex $timing_corners 0]
} elseif {![info exists corner]} {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}

suppress_message STA 1212

# Timing views
foreach view_corner [expr {[info exists timing_corners] ? $timing_corners : [list $corner]}] {
  set corner_option [expr {[info exists timing_corners] ? [list -corner $view_corner] : {}}]
  foreach flavor $vt_flavors {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      set pattern $lib_dir/asap7sc7p5t_${family}_${flavor}_${view_corner}_nldm_*.lib*
      read_liberty {*}$corner_option [lindex [lsort [glob $pattern]] 0]
    }
  }

  # The SRAMs have a typical view only, read at every corner
  foreach sram $sram_masters {
    read_liberty {*}$corner_option $lib_dir/$sram.lib
  }
}

# Wire and via resistance and capacitance
source $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# Barred cells
# Flops and latches without a scan twin are barred so that every register
# can be swapped to SDFH. The smallest fractional drives are hard to reach
# on M1 and are barred as well.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *_ASAP7_75t_R
}

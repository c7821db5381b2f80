# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.36 -pitch $m5_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.384 -pitch $m6_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the macro, so M5 straps cross them
# and meet the core's M6 straps.
define_pdn_grid -name sram -macro -cells $sram_masters -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.36 -pitch $m5_strap_pitch -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Supply pins
# pdngen also makes pins of the rails and M5 straps where they meet the
# outline. Only the M6 shapes are kept, so that the top joins the slice on M6.
foreach supply {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $supply]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M6"} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
}

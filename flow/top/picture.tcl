# Picture of the top, placed or routed

source flow/common/lef.tcl
read_lef $::env(SLICE_VIEWS)/link_slice.lef
read_def $::env(DEF_FILE)

# Cell shapes on M1 and the slices, without supply wires, and the signal wiring when WIRES is set
set hidden {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(WIRES)]} {
  set hidden {M8 M9 V7 V8}
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
foreach net {Power Ground} {
  lappend options -display_option [list Nets/$net false]
}
save_image -resolution 0.15 {*}$options $::env(IMAGE_FILE)

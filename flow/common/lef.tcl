# ASAP7 physical views shared by the slice and the top

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

# Layout uses LVT and SLVT. RVT is read for the port driver of the
# constraints and the clock gates of the RTL, and is otherwise barred.
set vt_flavors {LVT SLVT RVT}

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  set tag [string map {VT ""} $flavor]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# SRAMs
set sram_masters {fakeram_256x64 fakeram7_128x64}
foreach sram $sram_masters {
  read_lef $platform_dir/lef/$sram.lef
}

# Taps and end caps, with rows cut back from the SRAMs by their halo
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

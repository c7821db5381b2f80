# Link slice layout settings

# Floorplan
set design_name link_slice
set core_utilization 0.54
# Height over width
set outline_aspect 0.45
set row_height 0.27
# Width on a common multiple of the site (0.054) and the M5 pitch (0.048)
set width_step 0.432

# SRAMs
set sram_orientation R0
set sram_halo 2.0

# Pins
set west_pins {link_valid link_sop link_data link_credit}
set west_pin_layer M4
set north_pin_layer M5
set clock_port clk

# Taps
# Every cell must lie within 30 um of a tap along both of its wells.
set tap_distance 24

# Power grid
# M5 straps at 2.7 um keep the static drop inside the slice near 0.8%, where
# 5.4 um gave 1.2% against the 1% that the slice may take.
set m5_strap_pitch 2.7
set m6_strap_pitch 5.4

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Scan
set scan_chains 4

# Placement
set place_density 0.65
set scan_band 5.4

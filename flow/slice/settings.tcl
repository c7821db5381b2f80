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

# Port buffers
set port_buffer BUFx4_ASAP7_75t_L

# Clock tree
# Buffers from the LVT set only, so the tree has one flavour and its
# insertion tracks the registers' corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set sram_clock_pin clk
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set sram_clock_buffer_offset 4.0

# Repair after the tree (ps)
set setup_margin 10
set hold_margin 10

# Extra hold margin on the link inputs (ps)
# At the top the link ports sit on the column slices' pins, so nothing can
# be added ahead of them, and a slice's registers see the clock up to 30 ps
# after the top's mean at FF. Flat timing also reads hold inside a block a
# few ps worse than the block alone. Repair therefore sees these inputs
# arrive this much before the specification's minimum.
set link_hold_extra 40

# Fill
# Decaps go in before detailed routing, since their M1 shapes would
# otherwise meet the router's pin wires.
set filler_cells {}
foreach flavor {L SL R} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavor
  }
}

# Global routing
set routing_adjustment 0.10
# Setup slack at SS on global routes below which detailed routing is not started (ps)
set route_gate_slack -20

# Supply feed points
# The top's M7 straps cross the slice at these centre lines (um from the
# slice's west edge, one pitch apart) and meet its M6 straps through vias.
# They follow the slice grid of the top's power script.
set feed_pitch 10.8
set feed_offsets {VSS 2.0 VDD 7.4}

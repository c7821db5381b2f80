# u_slice3's clk pin driven by a BUFx2 in place of the top's own buffer, as if the pin's driver had been sized down
set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_slice3/clk]] -filter "direction == output && is_hierarchical == 0"]
if {[llength $driver] != 1} {
  error "slice_clock_weak_driver: u_slice3/clk has [llength $driver] drivers, expected one cell"
}
replace_cell [get_cells -of_objects $driver] BUFx2_ASAP7_75t_L

# u_slice3's clock root held at 0, as if its clk pin were left unconnected in the top's netlist
set_case_analysis 0 [get_pins -of_objects [get_nets u_slice3/clk] -filter "direction == input && is_hierarchical == 0"]

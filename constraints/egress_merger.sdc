# Egress cell merger, functional and scan shift modes (ps, fF)

if {![info exists ::SIGNOFF_MODE]} {
  set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set shift [expr {$::SIGNOFF_MODE eq "shift"}]

# Core clock
set core_period [expr {$shift ? 10000.0 : 1176.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Register clock
# The divider wrapper ends in a clock buffer after its toggle flop. We define axil_clk on that buffer's
# output, because the tree builder fails on a generated clock at the flop's own output.
set divider_buffer [get_cells -hierarchical *u_clock_buffer]
set axil_clk_pin [get_pins -of_objects $divider_buffer -filter "direction == output"]
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 2 $axil_clk_pin

# Forwarded register clock
# In shift the clock mux passes core_clk to the register domain and to its output port.
if {$shift} {
  create_generated_clock -name axil_clk_out -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 1 [get_ports axil_clk_out]
} else {
  create_generated_clock -name axil_clk_out -source $axil_clk_pin -master_clock axil_clk \
    -divide_by 1 [get_ports axil_clk_out]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
if {$shift} {
  # test_mode selects core_clk around the divider for the whole shift
  set_case_analysis 1 [get_ports test_mode]
} else {
  # test_mode is tied off in mission use
  set_case_analysis 0 [get_ports test_mode]
  # scan_en only moves in shift, where the other mode times it
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set register_side {-clock axil_clk_out}
set share [expr {0.4 * $core_period}]

# Links and credits
if {$shift} { set link_budget $share } else { set link_budget 470 }
set link_inputs [get_ports {link_valid[*] link_sop[*] link_data[*]}]
set_input_delay {*}$core_side -max $link_budget $link_inputs
set_input_delay {*}$core_side -min 0 $link_inputs
set_output_delay {*}$core_side -max $link_budget [get_ports {link_credit[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {link_credit[*]}]

# Fabric time
if {$shift} { set time_budget $share } else { set time_budget 650 }
set_input_delay {*}$core_side -max $time_budget [get_ports {fabric_time[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {fabric_time[*]}]

# Mapper
if {$shift} { set mapper_budget $share } else { set mapper_budget 530 }
set mapper_outputs [get_ports {mapper_valid mapper_last mapper_data[*] mapper_header[*]}]
set_input_delay {*}$core_side -max $mapper_budget [get_ports mapper_ready]
set_input_delay {*}$core_side -min 0 [get_ports mapper_ready]
set_output_delay {*}$core_side -max $mapper_budget $mapper_outputs
set_output_delay {*}$core_side -min 0 $mapper_outputs

# AXI4-Lite against its forwarded clock
if {$shift} { set register_budget $share } else { set register_budget 1180 }
set register_inputs [get_ports {axil_aw* axil_w* axil_bready axil_ar* axil_rready}]
set register_inputs [get_ports -filter "direction == input" $register_inputs]
set register_outputs [get_ports -filter "direction == output" {axil_aw* axil_w* axil_b* axil_ar* axil_r*}]
set_input_delay {*}$register_side -max $register_budget $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max $register_budget $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# Test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_side -max $share $test_inputs
set_input_delay {*}$core_side -min 0 $test_inputs
set_output_delay {*}$core_side -max $share [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[*]}]
if {!$shift} {
  # scan_en holds every scan flop on its data input outside shift, so nothing is captured from scan_in.
  # The slices' timing views keep the arcs of their scan pins all the same.
  set_false_path -from [get_ports {scan_in[*]}]
  # scan_out is observed by the tester in shift only
  set_false_path -to [get_ports {scan_out[*]}]
}

# Register domain restart
# The last stage of the restart delay in the clock and reset unit rises only at a core edge on which
# axil_clk rises, and falls only as the divider stops, so every register-domain endpoint has two core
# cycles from it. An assertion in the unit checks the rise in every simulation.
if {!$shift} {
  set restart_stage [get_cells -hierarchical {*u_clock_reset*run_delay?6?*}]
  set register_clocks [get_clocks {axil_clk axil_clk_out}]
  set_multicycle_path 2 -setup -start -from $restart_stage -to $register_clocks
  set_multicycle_path 1 -hold -start -from $restart_stage -to $register_clocks
}

# Resets
# Both resets are asynchronous and enter two-flop synchronizers on core_clk. axil_rst_n comes with the
# AXI4-Lite interface, so it has that budget against axil_clk_out.
set_input_delay {*}$core_side -max $share [get_ports core_rst_n]
set_input_delay {*}$core_side -min 0 [get_ports core_rst_n]
set_input_delay {*}$register_side -max $register_budget [get_ports axil_rst_n]
set_input_delay {*}$register_side -min 0 [get_ports axil_rst_n]
# asynchronous reset into a synchronizer, bounded in place of a cycle check. The bound ignores the
# synchronizer's clock latency, but the input delay counts from the registers' mean arrival, which
# takes about half a core period at SS; two core periods leave one for the budget and the wire.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
# asynchronous reset into a synchronizer, bounded by one register clock period because its budget alone
# takes 1,180 ps
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports axil_rst_n]
# axil_rst_n also gates the AXI4-Lite handshakes and axil_rst_n_out through one AND gate each. That path
# carries the input budget and the output budget of the interface, 1,180 ps each, which alone exceed two core
# periods, so it is bounded by three: the master then sees the outputs fall within three core cycles of
# driving the pin low.
set reset_gated [get_ports {axil_awready axil_wready axil_bvalid axil_arready axil_rvalid axil_rst_n_out}]
set_max_delay [expr {3 * $core_period}] -ignore_clock_latency -from [get_ports axil_rst_n] -to $reset_gated
# asynchronous resets keep no hold relation to any clock edge
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n}]

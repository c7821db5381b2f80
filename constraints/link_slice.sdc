# Link slice constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Port budgets in func mode (ps from the mean clock arrival)
set fabric_time_input 700
set link_input 650
set link_output 650
set grant_input 600
set offer_output 600
set return_output 700
set event_output 600
set reset_input 600
set test_input 600
set test_output 600

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "link_slice.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "func"} {
  set period 1176
} else {
  set period 10000
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Test controls
if {$mode eq "func"} {
  # Scan and test logic are off in functional operation.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift runs with the test clock path selected throughout.
  set_case_analysis 1 [get_ports test_mode]
}

# Port drivers and loads
# Timing views are written without the driver, because the timing model would
# count it into every arc and the top's own cells drive these ports.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# Port budgets
set outside [at_mean_arrival core_clk]

proc port_budget {direction budget ports} {
  global outside
  set_${direction}_delay {*}$outside -max $budget $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

if {$mode eq "shift"} {
  # Every port gets 40% of the shift period each way.
  port_budget input [expr {0.4 * $period}] [all_inputs -no_clocks]
  port_budget output [expr {0.4 * $period}] [all_outputs]
} else {
  # Fabric time
  port_budget input $fabric_time_input [get_ports {fabric_time[*]}]

  # Link
  port_budget input $link_input [get_ports {link_valid link_sop link_data[*]}]
  port_budget output $link_output [get_ports link_credit]

  # Offers and grants
  port_budget output $offer_output [get_ports offer_*]
  port_budget input $grant_input [get_ports {grant_valid grant_play grant_slot[*]}]

  # Returns
  port_budget output $return_output [get_ports return_*]

  # Events
  port_budget output $event_output [get_ports event_*]

  # Reset and test
  port_budget input $reset_input [get_ports rst_n]
  port_budget input $test_input [get_ports {scan_in[*] scan_en test_mode}]
  port_budget output $test_output [get_ports {scan_out[*]}]
}

# Link slice clock latency model of one corner, from the routed slice behind the top's clk pin driver

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/slice/clock_latency.tcl

set results $::env(RESULTS_DIR)
set model_file $::env(MODEL_FILE)
set work_dir [file rootname $model_file]
file mkdir $work_dir

# Clock pin driver
# The top drives every slice's clk pin from one BUFx8_ASAP7_75t_L in the channel right above the pin, on
# an M5 stub of at most 2 um. Its input may see any slew that the top's clock buffers see at their own
# inputs. Those ranged from 5.0 to 100.8 ps at FF and from 8.5 to 105.9 ps at SS in top run 9, rounded
# outward here.
set pin_driver BUFx8_ASAP7_75t_L
set driver_slews [dict get {SS {8.0 110.0} FF {5.0 105.0}} $corner]
set stub_lengths {0.0 2.0}

# Harness
# The slice's netlist is linked below a top of one driver, the way flat timing links the block, so that
# the timer sees the same driver, wires and hierarchical pin as in the assembled design.
set harness [open $work_dir/harness.v w]
puts $harness "module ${design_name}_clock_harness (clock_in, scan_en, test_mode);
  input clock_in;
  input scan_en;
  input test_mode;
  wire clock_pin;
  $pin_driver clock_pin_driver (.A(clock_in), .Y(clock_pin));
  $design_name u_slice (.${clock_port}(clock_pin), .scan_en(scan_en), .test_mode(test_mode));
endmodule"
close $harness

read_verilog $results/final.v
read_verilog $work_dir/harness.v
link_design -hier ${design_name}_clock_harness

# The slice's own extraction, or another that SLICE_SPEF names (CORNER stands for the corner), so that
# the top's clock report can compare like for like on sign-off's extraction too
set parasitics $results/${design_name}_$corner.spef
if {[info exists ::env(SLICE_SPEF)]} {
  set parasitics [string map [list CORNER $corner] $::env(SLICE_SPEF)]
}
read_spef -path u_slice $parasitics

# Stub parasitics, in ohm and pF
# The via stack from the driver's M1 pin up to M5 (three V1 to V3 cuts of 17.2 ohm and one V4 cut of
# 11.8 ohm), then the stub on M5 at 19.3 ohm and 0.172 fF per um, as the platform's layer values give.
proc write_stub {file length} {
  set resistance [expr {19.3 * $length}]
  set capacitance [expr {0.172e-3 * $length}]
  set spef [open $file w]
  puts $spef "*SPEF \"ieee 1481-1999\"
*DESIGN \"${::design_name}_clock_harness\"
*DATE \"\"
*VENDOR \"\"
*PROGRAM \"\"
*VERSION \"\"
*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER \[\]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET clock_pin $capacitance
*CONN
*I clock_pin_driver:Y O
*I u_slice:$::clock_port I
*CAP
1 clock_pin:1 [expr {$capacitance / 2}]
2 u_slice:$::clock_port [expr {$capacitance / 2}]
*RES
1 clock_pin_driver:Y clock_pin:1 63.4
2 clock_pin:1 u_slice:$::clock_port [expr {max($resistance, 0.001)}]
*END
"
  close $spef
}

# Constraints
# The 5% derates on cells and nets are those of both levels' constraints, and functional mode holds the
# scan enable and the test clock select at 0, as they are in the block.
create_clock -name core_clk -period 1176 [get_ports clock_in]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Clock sinks of the slice, as {pin kind}
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "sram" : "register"}]
  lappend sink_pins [list $pin $kind]
}

# Latency and transition at one input slew and stub length
proc measure {slew length} {
  write_stub $::work_dir/stub_$length.spef $length
  read_spef $::work_dir/stub_$length.spef
  set_input_transition $slew [get_ports clock_in]
  set pin_arrival [rising_arrival [get_pins u_slice/$::clock_port]]
  if {![llength $pin_arrival]} {
    error "clock_model: no core_clk arrival at u_slice/$::clock_port"
  }
  set sinks {}
  foreach entry $::sink_pins {
    lassign $entry pin kind
    set arrival [rising_arrival $pin]
    if {![llength $arrival]} {
      error "clock_model: no core_clk arrival at [get_full_name $pin]"
    }
    lappend sinks [list $kind {*}$arrival]
  }
  set figures [slice_latency $pin_arrival $sinks]
  lassign [slice_transition u_slice] low high
  dict set figures transition_min $low
  dict set figures transition_max $high
  puts [format "clock_model: %s input slew %.1f ps, stub %.1f um: transition %.1f to %.1f ps, latency %.1f to %.1f ps, mean %.1f, SRAMs %.1f to %.1f" \
    $::corner $slew $length $low $high [dict get $figures min] [dict get $figures max] \
    [dict get $figures mean] [dict get $figures sram_min] [dict get $figures sram_max]]
  return $figures
}

# Fastest, middle and slowest drive
lassign $driver_slews slew_low slew_high
lassign $stub_lengths stub_low stub_high
set fastest [measure $slew_low $stub_low]
set middle [measure [expr {($slew_low + $slew_high) / 2}] [expr {($stub_low + $stub_high) / 2}]]
set slowest [measure $slew_high $stub_high]

# Model
# Lower bounds are rounded down and upper bounds up to the 0.1 ps that the file keeps.
proc down {value} { format %.1f [expr {floor($value * 10) / 10}] }
proc up {value} { format %.1f [expr {ceil($value * 10) / 10}] }
set model [open $model_file w]
puts $model "# $design_name clock latency from its clk pin at $corner (ps), written by flow/slice/clock_model.tcl
# from the routed slice's netlist and extraction, with 5% derates.
# Driven by $pin_driver on an M5 stub of [join $stub_lengths { to }] um, its input slew [join $driver_slews { to }] ps.
# The transition is the clk net's rising slew at its loads inside the slice, min at the fastest drive and
# max at the slowest. Latencies count from the pin's arrival, which flat timing gives at the driver's
# output: min is the earliest early arrival at the fastest drive, max the latest late at the slowest, and
# mean the registers' mean midpoint at the middle drive."
foreach {key figures bound} [list \
    min $fastest down max $slowest up mean $middle {format %.1f} \
    sram_min $fastest down sram_max $slowest up \
    transition_min $fastest down transition_max $slowest up] {
  puts $model "set ${design_name}_insertion($corner,$key) [{*}$bound [dict get $figures $key]]"
}
puts $model [list set ${design_name}_insertion($corner,parasitics) [list [file size $parasitics] $parasitics]]
close $model
puts "clock_model: wrote $model_file"

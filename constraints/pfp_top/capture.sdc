# CLOCKS
# The scan clocks keep their shift phases. A capture pattern pulses exactly
# one of them. Paths between phases are still timed at the shift stagger,
# which is the stricter case. Tile pair p runs on clk_scan<p> and every top
# flop on clk_scan0.
create_clock -name clk_scan0 -period 10000 -waveform {0 5000} [get_ports clk_scan0]
create_clock -name clk_scan1 -period 10000 -waveform {2500 7500} [get_ports clk_scan1]
create_clock -name clk_scan2 -period 10000 -waveform {5000 10000} [get_ports clk_scan2]
create_clock -name clk_scan3 -period 10000 -waveform {7500 12500} [get_ports clk_scan3]
set_clock_uncertainty -setup 300 [get_clocks clk_scan*]
set_clock_uncertainty -hold 8 [get_clocks clk_scan*]

# MODE
# Capture. test_mode high selects the scan clock at every clock mux, so the
# functional clocks reach no register and are not defined here.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# TILE CHAIN PORTS
# Tile t drives chains 4t to 4t+3 straight to the pins, on the phase of its
# pair. The tile's own constraints leave 4 ns outside its pins. The tester
# takes the 2 ns given here and the wires to the south edge the rest.
source /opt/signoff/sdc.tcl

foreach pair {0 1 2 3} {
  set pair_outside [at_mean_arrival clk_scan$pair]
  set chain_inputs {}
  set chain_outputs {}
  for {set chain [expr {8 * $pair}]} {$chain < 8 * $pair + 8} {incr chain} {
    lappend chain_inputs [get_ports scan_in\[$chain\]]
    lappend chain_outputs [get_ports scan_out\[$chain\]]
  }

  set_input_delay {*}$pair_outside -max 2000 $chain_inputs
  set_input_delay {*}$pair_outside -min 0 $chain_inputs
  set_output_delay {*}$pair_outside -max 2000 $chain_outputs
  set_output_delay {*}$pair_outside -min 0 $chain_outputs
}

# TOP PORTS
# The top chains and every interface port are on the first phase. So are
# the reset pins, which bypass their synchronizers in the test modes and are
# driven by the tester like any other input.
set top_outside [at_mean_arrival clk_scan0]
set top_inputs {}
set top_outputs {}

for {set chain 32} {$chain < 39} {incr chain} {
  lappend top_inputs [get_ports scan_in\[$chain\]]
  lappend top_outputs [get_ports scan_out\[$chain\]]
}

foreach prefix {cmd_ corr_ snap_ reg_ rst_} {
  lappend top_inputs {*}[get_ports -filter "direction == input" $prefix*]
  lappend top_outputs {*}[get_ports -filter "direction == output" $prefix*]
}

set_input_delay {*}$top_outside -max 2000 $top_inputs
set_input_delay {*}$top_outside -min 0 $top_inputs
set_output_delay {*}$top_outside -max 2000 $top_outputs
set_output_delay {*}$top_outside -min 0 $top_outputs

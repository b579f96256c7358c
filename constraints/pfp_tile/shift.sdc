# CLOCK
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift holds scan enable high, so the functional inputs of the flops are
# not timed and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# SPINE PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set chain_inputs [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set spine_inputs {}
set spine_outputs {}

foreach port [all_inputs -no_clocks] {
  if {$port ni $chain_inputs} { lappend spine_inputs $port }
}

foreach port [all_outputs] {
  if {$port ni $chain_outputs} { lappend spine_outputs $port }
}

set_input_delay {*}$outside -max 150 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 450 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# CHAIN PORTS
# The chain ends run to the top's south pins across the whole top, so they
# get 40% of the scan period on each side.
set_input_delay {*}$outside -max 4000 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 4000 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

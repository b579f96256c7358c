# CLOCKS
# Four shift phases 2.5 ns apart. Tile pair p shifts on clk_scan<p>, and
# every top flop of every domain shifts on clk_scan0.
create_clock -name clk_scan0 -period 10000 -waveform {0 5000} [get_ports clk_scan0]
create_clock -name clk_scan1 -period 10000 -waveform {2500 7500} [get_ports clk_scan1]
create_clock -name clk_scan2 -period 10000 -waveform {5000 10000} [get_ports clk_scan2]
create_clock -name clk_scan3 -period 10000 -waveform {7500 12500} [get_ports clk_scan3]
set_clock_uncertainty -setup 300 [get_clocks clk_scan*]
set_clock_uncertainty -hold 8 [get_clocks clk_scan*]

# MODE
# Shift. test_mode high selects the scan clock at every clock mux, so the
# functional clocks reach no register and are not defined here.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
source [file join [file dirname [info script]] scan_ports.sdc]

# TEST CLOCKS
# The flow's hold repair covers the test modes too. The scan clocks are
# created beside the functional ones with test_mode free, so both reach
# every register through the clock muxes, and the test budgets are added at
# the ports. The functional mode's bounds and hold exceptions at the reset
# and chain ports go, since they would also cover the test clocks' paths
# from these ports, which have no functional budget.
unset_case_analysis [get_ports test_mode]
create_clock -name clk_scan0 -period 10000 -waveform {0 5000} [get_ports clk_scan0]
create_clock -name clk_scan1 -period 10000 -waveform {2500 7500} [get_ports clk_scan1]
create_clock -name clk_scan2 -period 10000 -waveform {5000 10000} [get_ports clk_scan2]
create_clock -name clk_scan3 -period 10000 -waveform {7500 12500} [get_ports clk_scan3]
set_propagated_clock [get_clocks clk_scan*]
set_clock_uncertainty -setup 300 [get_clocks clk_scan*]
set_clock_uncertainty -hold 8 [get_clocks clk_scan*]
set_clock_groups -physically_exclusive -group {clk_core clk_rd clk_reg} -group {clk_scan0 clk_scan1 clk_scan2 clk_scan3}

foreach port {rst_core_n rst_rd_n rst_reg_n} {
  unset_path_exceptions -from [get_ports $port]
}

unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
source [file join [file dirname [info script]] scan_ports.sdc]

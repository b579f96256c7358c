# CLOCKS
create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_rd -period 2000 [get_ports clk_rd]
set_clock_uncertainty -setup 60 [get_clocks clk_rd]
set_clock_uncertainty -hold 8 [get_clocks clk_rd]

create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 120 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# MODE
# Functional mode. test_mode low also selects the functional input of every
# clock mux, so the scan clocks reach no register and are not defined here.
set_case_analysis 0 [get_ports test_mode]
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

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

set_input_delay {*}$core_outside -max 400 [get_ports -filter "direction == input" cmd_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" cmd_*]
set_output_delay {*}$core_outside -max 400 [get_ports -filter "direction == output" cmd_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" cmd_*]

set_input_delay {*}$core_outside -max 355 [get_ports -filter "direction == input" corr_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" corr_*]
set_output_delay {*}$core_outside -max 355 [get_ports -filter "direction == output" corr_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" corr_*]

# READOUT CLOCK PORTS
set read_outside [at_mean_arrival clk_rd]

set_input_delay {*}$read_outside -max 900 [get_ports -filter "direction == input" snap_*]
set_input_delay {*}$read_outside -min 0 [get_ports -filter "direction == input" snap_*]
set_output_delay {*}$read_outside -max 1000 [get_ports -filter "direction == output" snap_*]
set_output_delay {*}$read_outside -min 0 [get_ports -filter "direction == output" snap_*]

# REGISTER CLOCK PORTS
set register_outside [at_mean_arrival clk_reg]

set_input_delay {*}$register_outside -max 2200 [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$register_outside -min 0 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$register_outside -max 2200 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$register_outside -min 0 [get_ports -filter "direction == output" reg_*]

# RESETS
# The reset pins are asynchronous and each feeds its own reset synchronizer.
# Each is bounded to one period of its domain and has no hold or removal
# check, because the synchronizer retimes its release.
set_max_delay -ignore_clock_latency 888.8 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_rd_n]
set_false_path -hold -from [get_ports rst_rd_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# CLOCK CROSSINGS
# The three functional clocks are asynchronous to one another. Every path
# between them ends in the first flop of a two-flop synchronizer or in a
# register that takes held data once a synchronized level allows it. Each is
# bounded to one clk_core period, the shortest period on either side, and
# has no hold check.
set register_request [get_cells -hierarchical {*u_req_sync?first* *u_alive_sync?first*}]
set register_held [get_cells -hierarchical {*u_reg_port?core_we* *u_reg_port?core_addr* *u_reg_port?core_wdata*}]
set register_answer [get_cells -hierarchical {*u_ack_sync?first* *u_reg_port?read_data*}]
set snapshot_release [get_cells -hierarchical *u_release_sync?first*]
set snapshot_full [get_cells -hierarchical *u_full_sync?first*]

# Register port request level, register reset state and held request fields
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk_reg] -to [concat $register_request $register_held]
set_false_path -hold -from [get_clocks clk_reg] -to [concat $register_request $register_held]

# Register port acknowledge level and held read data
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk_core] -to $register_answer
set_false_path -hold -from [get_clocks clk_core] -to $register_answer

# Snapshot release level from the readout side
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk_rd] -to $snapshot_release
set_false_path -hold -from [get_clocks clk_rd] -to $snapshot_release

# Snapshot full flag from the core side
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk_core] -to $snapshot_full
set_false_path -hold -from [get_clocks clk_core] -to $snapshot_full

# SCAN PATHS
# Scan enable is low in this mode, so the chains carry no data, and the
# shift and capture modes time them on the scan clocks. Here the chain ports
# are bounded to 2 ns with no hold check, because a chain end can be in any
# domain and anywhere in the die.
set_max_delay -ignore_clock_latency 2000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 2000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# The top chains are stitched by place and pass from one functional domain
# to another. Each such step into a scan input is bounded to one clk_core
# period like the other crossings and has no hold check. Steps within a
# domain stay timed as they are.
foreach destination {clk_core clk_rd clk_reg} {
  set scan_inputs [get_pins -of_objects [all_registers -clock [get_clocks $destination]] -filter "lib_pin_name == SI"]
  foreach source {clk_core clk_rd clk_reg} {
    if {$source ne $destination && [llength $scan_inputs]} {
      set_max_delay -ignore_clock_latency 888.8 -from [get_clocks $source] -to $scan_inputs
      set_false_path -hold -from [get_clocks $source] -to $scan_inputs
    }
  }
}

# Every delay here is added, because the flow sets them beside the
# functional budgets in one session for its hold repair.
source /opt/signoff/sdc.tcl

# TESTER TIMING
# In both test modes the tester changes its inputs within 2 ns after the
# rising edge of the port's phase clock and strobes every output once, 2 ns
# before the next rising edge. An output therefore has 8 ns to settle and
# only has to hold until that strobe, so its minimum external delay equals
# the maximum.
set tester_input_window 2000
set tester_strobe 2000

# TILE CHAIN PORTS
# Chains 8p to 8p+7 start in a head flop on pair p's clock and run through
# the pair's two tiles to the pins, all on the pair's phase.

foreach pair {0 1 2 3} {
  set pair_outside [at_mean_arrival clk_scan$pair]
  set chain_inputs {}
  set chain_outputs {}
  for {set chain [expr {8 * $pair}]} {$chain < 8 * $pair + 8} {incr chain} {
    lappend chain_inputs [get_ports scan_in\[$chain\]]
    lappend chain_outputs [get_ports scan_out\[$chain\]]
  }

  set_input_delay {*}$pair_outside -add_delay -max $tester_input_window $chain_inputs
  set_input_delay {*}$pair_outside -add_delay -min 0 $chain_inputs
  set_output_delay {*}$pair_outside -add_delay -max $tester_strobe $chain_outputs
  set_output_delay {*}$pair_outside -add_delay -min $tester_strobe $chain_outputs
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

set_input_delay {*}$top_outside -add_delay -max $tester_input_window $top_inputs
set_input_delay {*}$top_outside -add_delay -min 0 $top_inputs
set_output_delay {*}$top_outside -add_delay -max $tester_strobe $top_outputs
set_output_delay {*}$top_outside -add_delay -min $tester_strobe $top_outputs

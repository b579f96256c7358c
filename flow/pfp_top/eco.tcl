# Repair of the routed top on its own extraction, since the global route
# estimate reads the row-bit wires to the taps and some hold and setup paths
# differently from the routed wires.
source $::env(SCRIPTS_DIR)/load.tcl

# The written SDC holds the port budgets' reference registers as the tree
# stage chose them. The session starts without constraints and reads the
# flow's own file once the parasitics are in, so the budgets count from the
# routed arrivals.
set no_constraints $::env(RESULTS_DIR)/5_3_none.sdc
close [open $no_constraints w]
load_design 5_3_routed.odb 5_3_none.sdc
file delete $no_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# One extraction serves both corners, as in the final report.
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef

  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {when} {
  set slew_pins [sta::max_slew_violation_count]
  puts [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d slew and %d capacitance violations" $when \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    $slew_pins [sta::max_capacitance_violation_count]]
}

extract 5_4_eco_before
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# As in the tree stage, scan enable's own paths are not timed at the
# functional clock, since it changes only at the scan period.
set_false_path -from [get_ports scan_en]

# TEST CLOCKS
# The tree stage's test clocks and test budgets, since the stage's written
# SDC is no longer read.
source $::env(TOP_CONSTRAINTS)/flow_test_clocks.sdc
report_state "Before the ECO"

# STARTING POINT
# Every placed cell is locked, so that the legalizer moves only the cells
# that the repair adds or sizes.
set status {}
set cells {}

foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer, since that
# stage would then drive a port. Such a stage trades places with the flop
# ahead of it in its chain.
proc chain_source {iterm} {
  set net [$iterm getNet]

  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }

    if {$driver eq ""} {
      return ""
    }

    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }

    set net [[$inst findITerm A] getNet]
  }
}

# The input that the flop's own output net reaches on the way to the port
proc chain_entry {iterm} {
  set entry $iterm

  while {1} {
    set driver ""
    foreach candidate [[$entry getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }

    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $entry
    }

    set entry [[$driver getInst] findITerm A]
  }
}

set swapped_ends 0

foreach bit $::env(SCAN_CHAIN_BITS) {
  set output_input [[$block findInst scan_out_buffer_$bit] findITerm A]
  set last [chain_source $output_input]

  if {$last eq "" || ![string match {*_sync.first*} [$last getName]]} {
    continue
  }

  # The buffers on the way to the port stay in place and now follow the
  # flop ahead, so the stage's output does not travel to the port and back.
  set before_last [chain_source [$last findITerm SI]]
  set last_input [[$last findITerm SI] getNet]
  set before_input [[$before_last findITerm SI] getNet]
  set entry [chain_entry $output_input]

  [$last findITerm SI] disconnect
  [$last findITerm SI] connect $before_input
  [$before_last findITerm SI] disconnect
  [$before_last findITerm SI] connect [[$last findITerm QN] getNet]
  $entry disconnect
  $entry connect $last_input

  incr swapped_ends
  puts "Chain $bit ended on [$last getName], which now comes before [$before_last getName]"
}

# REPAIR
# The resizer has no parasitics for the nets that it makes, and its own
# slew repair leaves most of a long wire behind its buffer. Each net over
# the slew limit instead gets a buffer halfway to its farthest load, which
# takes over every load. Routing again moves a net's slew by up to 50 ps,
# so nets within 20% of the limit are taken, and within 30% for three loads
# or fewer. A net of more than three loads gets a BUFx12f.
set report $::env(RESULTS_DIR)/5_4_eco_slew.rpt
set few_loads_slew 224
set_max_transition $few_loads_slew [current_design]
report_check_types -max_slew -violators -scenes [lindex $::env(CORNERS) 0] > $report
set_max_transition 320 [current_design]
set source [open $report]
set slew_nets {}

# The test control trees are built at placement with dont_touch buffers,
# which the database refuses to move to another net.
proc held_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      return 1
    }
  }

  return 0
}

foreach line [split [read $source] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
    continue
  }

  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 961 "The timer has no pin $name from the slew report."
  }

  # An output port is a load without an instance
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    set db_pin [$block findBTerm $name]
  }

  set net [$db_pin getNet]
  if {[held_loads $net]} {
    continue
  }

  if {$slew >= 256 || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 4} {
    dict set slew_nets [$net getName] $net
  }
}

close $source
set ::slew_buffers 0
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set strong_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

source $::env(TOP_FLOW)/load_groups.tcl

proc slew_buffer {net loads master x y} {
  buffer_loads $net $loads $master eco_slew_$::slew_buffers eco_slew_net_$::slew_buffers $x $y
  incr ::slew_buffers
}

set split_nets 0

dict for {name net} $slew_nets {
  set driver ""
  set loads {}

  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }

  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend loads $port
    }
  }

  if {$driver eq "" || ![llength $loads]} {
    continue
  }

  lassign [load_center $driver] driver_x driver_y
  set far_x $driver_x
  set far_y $driver_y
  set far 0

  foreach iterm $loads {
    lassign [load_center $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far} {
      set far $distance
      set far_x $x
      set far_y $y
    }
  }

  # A net of many loads spread along a column is split into groups of at
  # most 40 um, each with a buffer at its middle, since behind a single
  # buffer the wire's own slew stays over the limit.
  set groups [expr {[llength $loads] > 3 ? [group_loads $loads [expr {20 * $dbu}] 32] : [list $loads]}]

  if {[llength $groups] == 1} {
    set master [expr {[llength $loads] > 3 ? $strong_master : $buffer_master}]
    slew_buffer $net $loads $master [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]
    continue
  }

  foreach group $groups {
    set master [expr {[llength $group] > 3 ? $strong_master : $buffer_master}]
    slew_buffer $net $group $master {*}[load_middle $group]
  }

  incr split_nets
}

puts "ECO: [dict size $slew_nets] nets over the slew limit, $::slew_buffers buffers, $split_nets nets split into groups"

# CLOCK GATE BALANCE
# The tree stage balances the clock gates on its placement estimate, which
# reads their gated branches slower than the extraction does. Each gate
# whose registers arrive more than 15 ps ahead of their domain's mean at SS
# gets a BUFx4 ahead of its clock pin for each 15 ps of the gap.
proc gate_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]

  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }

    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }

      if {[string match BUF* $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[[$iterm getInst] getName]/CLK"
      }
    }
  }

  return $registers
}

proc slow_clock_arrival {pin_name} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]

  dict for {clock corners} $arrivals {
    if {[dict exists $corners slow]} {
      return [list $clock [expr {[dict get $corners slow] * 1e12}]]
    }
  }

  return ""
}

sta::worst_slack_cmd max
set gate_delays {}

foreach clock {clk_core clk_rd clk_reg} {
  dict set domain_means $clock [expr {[mean_clock_arrival $clock slow] * 1.0}]
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }

  set sum 0.0
  set count 0
  set clock ""

  foreach pin_name [gate_registers $inst] {
    set arrival [slow_clock_arrival $pin_name]
    if {$arrival ne ""} {
      lassign $arrival clock time
      set sum [expr {$sum + $time}]
      incr count
    }
  }

  if {!$count || ![dict exists $domain_means $clock]} {
    continue
  }

  set gap [expr {[dict get $domain_means $clock] - $sum / $count}]
  if {$gap > 15.0} {
    dict set gate_delays [$inst getName] [expr {min(6, int(round($gap / 15.0)))}]
    puts [format "Clock gate %s: %d registers %.1f ps ahead of the %s mean" [$inst getName] $count $gap $clock]
  }
}

# BUFx4 cells ahead of a clock pin, beside it; returns their number
set ::clock_delay_buffers 0

proc delay_clock_pin {clock_pin count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [load_center $clock_pin] x y

  for {set step 0} {$step < $count} {incr step} {
    set name eco_clock_$::clock_delay_buffers
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set clock_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $output
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::clock_delay_buffers
  }

  return $count
}

set gate_buffers 0

dict for {name count} $gate_delays {
  incr gate_buffers [delay_clock_pin [[$block findInst $name] findITerm CLK] $count]
}

puts "ECO: [dict size $gate_delays] clock gates delayed with $gate_buffers buffers"

# PORT REGISTER SKEW
# Sign-off holds the registers on port paths within 44.4 ps of their
# domain's mean clock arrival at every corner. The tree stage hangs them
# toward the mean on its placement estimate, and later moves load the nets
# that it chose, so the routed top had 29 command-port registers 80 ps late.
# Registers more than 25 ps after the mean at SS are grouped by place, at
# most 12 within 20 um, and each group takes a BUFx8 of its own at its
# middle, driven from the net of its own branch of the tree within 150 um
# whose arrival best allows for the buffer and its wire. A register more
# than 40 ps ahead of the mean takes a BUFx4 ahead of its clock pin for
# each 15 ps, three at most.
set delayed_registers {}
sta::worst_slack_cmd max

# Functional clock and its arrival at SS, in ps; the test clocks reach the
# same pins through the clock muxes. The database escapes some names that
# the timer reads plain, and a pin found under neither gives no arrival.
proc domain_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::find_pin [string map {\\ ""} $pin_name]]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    incr ::unnamed_pins
    return ""
  }

  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]

  foreach clock {clk_core clk_rd clk_reg} {
    if {[dict exists $arrivals $clock slow]} {
      return [list $clock [expr {[dict get $arrivals $clock slow] * 1e12}]]
    }
  }

  return ""
}

set ::unnamed_pins 0

foreach clock {clk_core clk_rd clk_reg} {
  dict set domain_means $clock [mean_clock_arrival $clock slow]
}

set interface_inputs [get_ports -filter "direction == input" {cmd_* corr_* snap_* reg_* rst_*}]
set interface_outputs [get_ports -filter "direction == output" {cmd_* corr_* snap_* reg_*}]
set port_registers {}

foreach cell [concat [get_fanout -from $interface_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $interface_outputs -startpoints_only -only_cells -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
    dict set port_registers [get_full_name $cell] $inst
  }
}

# The cell that starts a net's branch of the tree: a clock gate, a clock
# mux or the port. A register is hung only from its own branch, so that no
# free register lands behind a gate.
proc branch_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }

    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }

    set net [[$driver findITerm A] getNet]
  }
}

# Tree nets driven by a buffer, with the driver's place and arrival
set tree_nets {}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }

  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }

  set arrival [domain_arrival "[[$driver getInst] getName]/Y"]
  if {$arrival ne ""} {
    lappend tree_nets [list $net {*}[load_center $driver] {*}$arrival [branch_source $net]]
  }
}

# Late registers by domain and branch
set late {}
set early_port_registers 0

dict for {name inst} $port_registers {
  set arrival [domain_arrival $name/CLK]
  if {$arrival eq ""} {
    continue
  }

  lassign $arrival clock time
  if {![dict exists $domain_means $clock]} {
    continue
  }

  set mean [dict get $domain_means $clock]
  set clock_pin [$inst findITerm CLK]

  if {$time - $mean > 25.0} {
    dict lappend late [list $clock [branch_source [$clock_pin getNet]]] [list $clock_pin [expr {$time - $mean}]]
  } elseif {$mean - $time > 40.0} {
    set count [expr {min(3, int(round(($mean - $time - 10.0) / 15.0)))}]
    delay_clock_pin $clock_pin $count
    lappend delayed_registers [$inst getName]
    incr early_port_registers
    puts [format "Port register %s: %.1f ps ahead of the %s mean, %d clock buffers" $name [expr {$mean - $time}] $clock $count]
  }
}

set port_buffers 0
set eight_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

dict for {key entries} $late {
  lassign $key clock source
  set mean [dict get $domain_means $clock]
  set pins [lmap entry $entries { lindex $entry 0 }]

  foreach group [group_loads $pins [expr {10 * $dbu}] 12] {
    lassign [load_middle $group] x y
    set worst 0.0
    foreach entry $entries {
      if {[lindex $entry 0] in $group} {
        set worst [expr {max($worst, [lindex $entry 1])}]
      }
    }

    # The buffer and its wire add about 30 ps, and 10 more for each 50 um
    set best ""
    set best_score $worst

    foreach tree_net $tree_nets {
      lassign $tree_net net net_x net_y net_clock net_time net_source
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]

      if {$net_source ne $source || $net_clock ne $clock || $distance > 150.0} {
        continue
      }

      set score [expr {abs($net_time + 30.0 + $distance / 5.0 - $mean) + 0.05 * $distance}]
      if {$score < $best_score} {
        set best_score $score
        set best $tree_net
      }
    }

    if {$best eq ""} {
      puts [format "Port registers at (%.1f, %.1f) stay up to %.1f ps after the %s mean, no earlier tree net within 150 um" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $worst $clock]
      continue
    }

    set buffer [buffer_loads [lindex $best 0] $group $eight_master eco_port_clock_$port_buffers \
      eco_port_clock_net_$port_buffers $x $y]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    incr port_buffers
    puts [format "Port registers at (%.1f, %.1f): %d up to %.1f ps after the %s mean, a buffer from %s (%.1f ps)" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $group] $worst $clock \
      [[lindex $best 0] getName] [lindex $best 4]]
  }
}

puts "ECO: [dict size $late] late port register groups by branch take $port_buffers clock buffers, $early_port_registers early ones are delayed ($::unnamed_pins pins not found)"

# INPUT PORT REGISTERS
# The input budgets count from the registers' mean clock arrival, so a
# register below the mean captures early. A register that misses setup from
# an input port, and whose own paths have 60 ps to spare, takes a buffer
# ahead of its clock pin for each 15 ps that it misses, three at most.
set port_inputs [get_ports -filter "direction == input" {cmd_* corr_* snap_* reg_*}]

# The registers are chosen before the netlist changes, since a change
# invalidates the timer's path list.
set skew_registers {}
set skew_insts {}

foreach path [find_timing_paths -path_delay max -from $port_inputs -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
  set register [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
  if {[$register findITerm CLK] ne "NULL"} {
    set slack [get_property $path slack]
    set name [string map {\\ ""} [$register getName]]
    dict set skew_insts $name $register
    if {![dict exists $skew_registers $name] || $slack < [dict get $skew_registers $name]} {
      dict set skew_registers $name $slack
    }
  }
}

dict for {name slack} $skew_registers {
  set onward [find_timing_paths -path_delay max -from [sta::find_pin $name/CLK] -group_path_count 1 -sort_by_slack]
  if {[llength $onward] && [get_property [lindex $onward 0] slack] < 60.0} {
    dict unset skew_registers $name
  }
}

set clock_buffers 0

# No register is delayed past 25 ps after its domain's mean, which would
# break the port skew above.
dict for {name slack} $skew_registers {
  lassign [domain_arrival $name/CLK] clock time
  set room [expr {[dict exists $domain_means $clock] ? int(floor(([dict get $domain_means $clock] + 25.0 - $time) / 15.0)) : 0}]
  set count [expr {min(3, int(ceil(-$slack / 15.0)), $room)}]

  if {$count > 0} {
    set register [dict get $skew_insts $name]
    incr clock_buffers [delay_clock_pin [$register findITerm CLK] $count]
    lappend delayed_registers [$register getName]
  }
}

puts "ECO: [dict size $skew_registers] registers behind input ports take $clock_buffers clock buffers"

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps at TT, about 70 ps at SS. A
# register far out on its leaf takes a buffer of its own beside it, and the
# repair below sees the later clock.
set slow_clock_pins {}

foreach pin [all_registers -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  set master [[$db_pin getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }

  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 65.0 && $slew < 1e6} {
    lappend slow_clock_pins $db_pin
  }
}

foreach clock_pin $slow_clock_pins {
  delay_clock_pin $clock_pin 1
  lappend delayed_registers [[$clock_pin getInst] getName]
}

puts "ECO: [llength $slow_clock_pins] register clock pins over 65 ps at SS take a buffer of their own"

# LONG SETUP WIRES
# The resizer cannot buffer here, since it has no estimate for a net that
# it makes. Where a failing setup path at SS spends more than 35 ps on the
# wire from one pin to the next, that load gets a BUFx12f of its own
# halfway along the wire. Tile 7's row inputs missed setup behind 96 ps of
# such wire from the last repeater. The pins are gathered first, since a
# change to the netlist invalidates the timer's paths.
set long_wires {}

foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1] {
  set previous ""
  set previous_time 0.0

  foreach pin [lreverse [[$path_end path] pins]] {
    set time [[sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max] arrival]
    set db_pin [sta::sta_to_db_pin $pin]

    if {$previous ne "" && $db_pin ne "NULL" && [$db_pin isInputSignal] && [$db_pin getNet] ne "NULL" \
      && [[$db_pin getNet] getSigType] ne "CLOCK" && $time - $previous_time > 35e-12} {
      dict set long_wires [get_full_name $pin] [list $db_pin $previous [expr {($time - $previous_time) * 1e12}]]
    }

    if {$db_pin ne "NULL" && [$db_pin isOutputSignal]} {
      set previous $db_pin
      set previous_time $time
    } else {
      set previous ""
    }
  }
}

set wire_buffers 0

dict for {name entry} $long_wires {
  lassign $entry load driver delay
  lassign [load_center $driver] driver_x driver_y
  lassign [load_center $load] load_x load_y
  buffer_loads [$load getNet] [list $load] $strong_master eco_wire_$wire_buffers eco_wire_net_$wire_buffers \
    [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
  incr wire_buffers
  puts [format "Long wire into %s: %.1f ps, a buffer halfway" $name $delay]
}

puts "ECO: $wire_buffers buffers on long wires of failing setup paths"

repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# The resizer times the nets that it makes with wire load models, and its
# hold repair would spend every ps of setup slack that it sees, so hold
# buffers leave 40 ps of setup slack in that view. The threshold stage
# after the ECO mends small hold misses on sign-off's parasitics, so the
# hold margin here is 2 ps.
repair_timing -hold -hold_margin 2 -setup_margin 40 -verbose

# DELAYED REGISTERS
# The repair times a new clock buffer with an estimated wire, so sign-off
# can read such a register's clock several ps later. A data pin of a
# register whose clock this stage delayed takes up to three BUFx2 ahead of
# it while its hold is under 15 ps and its setup over 200 ps.
set data_buffers 0

proc pin_slack {pin side} {
  set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

foreach name [lsort -unique $delayed_registers] {
  set register [$block findInst $name]

  foreach iterm [$register getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {D SI}} {
      continue
    }

    set pin [sta::find_pin "[string map {\\ ""} $name]/[[$iterm getMTerm] getName]"]
    set added 0

    while {$added < 3 && [pin_slack $pin min] < 15.0 && [pin_slack $pin max] > 200.0} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_hold_$data_buffers]
      set output [odb::dbNet_create $block eco_hold_net_$data_buffers]
      set source [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $output
      lassign [load_center $iterm] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr data_buffers
      incr added
    }

    if {$added} {
      puts [format "Delayed register %s: %d hold buffers ahead of %s, hold %.1f ps" $name $added \
        [[$iterm getMTerm] getName] [pin_slack $pin min]]
    }
  }
}

puts "ECO: $data_buffers hold buffers on the data pins of [llength [lsort -unique $delayed_registers]] delayed registers"

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells $name] \
    && [dict get $cells $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}

detailed_placement

foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}

# ROUTING
# Every signal wire is removed, and the flow's own routing stage routes
# every net again along its global route, which the repair changed only for
# the nets that it touched. With the unchanged wires kept, the router took
# them as obstacles and reported half a million violations in its first
# pass.
set added 0
set sized 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[dict get $cells $name] ne [[$inst getMaster] getName]} {
    incr sized
  }
}

puts "ECO: $added cells added, $sized sized"
global_route -end_incremental

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

file delete $::env(RESULTS_DIR)/5_4_eco_before.spef
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

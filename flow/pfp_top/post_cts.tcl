# The tree as built, for work on the balancing below
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built. The flow's SDC is read again for that.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# scan_en is static in the functional mode and changes only in the test
# modes, at the 10 ns scan period. The flow's SDC leaves it free so that the
# shift paths get hold repair, but its own paths to every SE pin and clock
# gate are not timed at the functional clock. The mode files hold it by
# case analysis.
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu

# Arrival of the rising clock edge at a timer pin at the slow corner, in ps,
# midway between early and late. Only the arrivals are brought up to date,
# since a full update with required times after every move took half the
# stage's time.
proc slow_arrival {pin} {
  sta::find_timing_cmd 0
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]

  dict for {clock corners} $arrivals {
    if {[dict exists $corners slow]} {
      return [expr {[dict get $corners slow] * 1e12}]
    }
  }

  return ""
}

proc iterm_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]

  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 941 "The timer has no pin $name."
  }

  return $pin
}

proc location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc latest {iterms} {
  return [tcl::mathfunc::max {*}[lmap iterm $iterms { slow_arrival [iterm_pin $iterm] }]]
}

# Delay buffers ahead of the pins until their arrival comes within 15 ps of
# the target; returns the number of buffers. The buffers are made in the
# database directly, since insert_buffer crashes on a load inside a module.
set ::balance_buffers 0

proc add_buffer {iterms {cell BUFx4_ASAP7_75t_L} {place ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set driver_net [[lindex $iterms 0] getNet]
  set name clock_balance_[incr ::balance_buffers]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK

  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }

  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  if {$place eq ""} {
    set place [location [lindex $iterms 0]]
  }

  lassign $place x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A buffer with its wire adds about 25 ps at SS, so each round adds the
# buffers that the gap calls for and measures again.
proc delay_to {iterms target {rounds 4}} {
  set count 0

  for {set round 0} {$round < $rounds} {incr round} {
    set gap [expr {$target - 15.0 - [latest $iterms]}]
    if {$gap <= 0} {
      break
    }

    for {set added 0} {$added < max(1, int($gap / 25.0))} {incr added} {
      add_buffer $iterms
      incr count
    }

    estimate_parasitics -placement
  }

  return $count
}

# Outputs of the tree's buffers below a clock net. The tree builder's own
# buffers, the wire buffers of its root nets and the delay buffers that it
# adds for balance are all followed. Clock gates are not, since an SRAM must
# not hang from a gated branch, and neither are the balance buffers that
# this script makes.
proc tree_of {root_net} {
  set found {}
  set pending [list $root_net]

  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]

    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] \
        || [string match clock_balance_* [$inst getName]]} {
        continue
      }

      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found $output
          lappend pending [$output getNet]
        }
      }
    }
  }

  return $found
}

# MEAN ARRIVALS
# Each domain's registers, tiles and SRAMs left out, averaged as the port
# budgets average them, from one pass over the registers for all domains
proc register_means {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set means {}

  foreach clock {clk_core clk_rd clk_reg} {
    set arrivals {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend arrivals [dict get $corners slow]
    }

    dict set means $clock [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    puts [format "Mean register clock arrival %s %.1f ps" $clock [dict get $means $clock]]
  }

  return $means
}

set means [register_means]

# SRAM CLOCK PINS
# Each SRAM clock pin goes back onto the tree of its own net, through a
# buffer of its own from the tree net that arrives nearest below its target,
# and further buffers until it is within 15 ps of it. The tableau banks are
# clocked 60 ps ahead of the registers: their address and data come from top
# registers with plenty of setup slack, and the early clock gives the 50 ps
# of hold at their inputs without hold buffers. The snapshot macros are
# clocked with the registers. The own buffer and its wire take about 30 ps
# of the gap.

# The tree net whose driver arrives no later than the limit and nearest
# below the target, where one ps of arrival counts as much as 2 um of wire
proc sram_driver {root target limit sram_x sram_y} {
  set best ""
  set best_score 1e9

  foreach driver [tree_of $root] {
    set arrival [slow_arrival [iterm_pin $driver]]
    if {$arrival eq "" || $arrival > $limit} {
      continue
    }

    lassign [location $driver] driver_x driver_y
    set distance [expr {(abs($driver_x - $sram_x) + abs($driver_y - $sram_y)) / double($::dbu)}]
    set score [expr {$target - $arrival + 0.5 * $distance}]

    if {$score < $best_score} {
      set best_score $score
      set best $driver
    }
  }

  return $best
}

foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  set master [[[$iterm getInst] getMaster] getName]
  set clock [expr {[[$iterm getMTerm] getName] eq "rclk" ? "clk_rd" : "clk_core"}]
  set target [dict get $means $clock]

  if {$master eq "fakeram_256x128"} {
    set target [expr {$target - 60.0}]
  }

  lassign [location $iterm] sram_x sram_y
  set best [sram_driver $root $target [expr {$target - 50.0}] $sram_x $sram_y]
  set tree_net [expr {$best eq "" ? $root : [$best getNet]}]
  $iterm connect $tree_net

  if {$best ne ""} {
    add_buffer [list $iterm] BUFx12_ASAP7_75t_L [location $best]
    set own_buffer [$block findInst clock_balance_$::balance_buffers]
  }

  # A second buffer beside a pin far from its driver, since the estimate
  # here misses most of the slew and wire delay of a long clock wire to an
  # SRAM pin, and the bank would then lose its early clock.
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      lassign [location $candidate] driver_x driver_y
      if {(abs($driver_x - $sram_x) + abs($driver_y - $sram_y)) / double($dbu) > 30.0} {
        add_buffer [list $iterm] BUFx12_ASAP7_75t_L
      }
    }
  }

  estimate_parasitics -placement

  # The wire to a far pin can leave it late, and delay buffers only add. The
  # own buffer then moves to a tree net earlier by the excess, twice at most.
  for {set try 0} {$try < 2 && $best ne ""} {incr try} {
    set late [expr {[latest [list $iterm]] - $target}]
    if {$late <= 15.0} {
      break
    }

    set earlier [sram_driver $root $target [expr {[slow_arrival [iterm_pin $best]] - $late}] $sram_x $sram_y]
    if {$earlier eq ""} {
      break
    }

    set best $earlier
    set tree_net [$best getNet]
    [$own_buffer findITerm A] disconnect
    [$own_buffer findITerm A] connect $tree_net
    lassign [location $best] x y
    $own_buffer setLocation $x $y
    estimate_parasitics -placement
  }

  estimate_parasitics -placement
  set buffers [delay_to [list $iterm] $target]
  puts [format "%s/%s from %s with %d buffers, arrival %.1f ps against %.1f" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$tree_net getName] $buffers [latest [list $iterm]] $target]
}

# TILE CLOCK PINS
# A tile's registers see its clock pin plus the tile's own insertion delay.
# Each tile's clock pin is delayed with buffers until that sum comes within
# 15 ps of the mean arrival at its pair's tap, which launches the rows into
# the tiles. A tile pin that is already late is left and reported. The
# SRAM pins load the register tree, so the taps are measured after them.
register_means
set tap_arrivals {}

dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if {[regexp {^u_tap([0-3])/} [get_full_name $pin] -> pair] && [dict exists $corners slow]} {
      dict lappend tap_arrivals $pair [expr {[dict get $corners slow] * 1e12}]
    }
  }
}

set source [open $::env(TILE_LATENCY)]
set tile_latency [string trim [read $source]]
close $source
puts [format "Tile insertion delay %.1f ps" $tile_latency]

# The tree builder gives each tile a leaf net of its own, so each tile is
# delayed on its own. The target lies 35 ps after the tap mean less the
# insertion delay, since the routed tile pins arrive about 35 ps earlier
# than this estimate has them, and the row pins have hold to spare at FF.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pfp_tile" || ![regexp {u_tile([0-7])$} [$inst getName] -> tile]} {
    continue
  }

  set tap [dict get $tap_arrivals [expr {$tile / 2}]]
  set tap_mean [expr {[tcl::mathop::+ {*}$tap] / [llength $tap]}]
  set target [expr {$tap_mean - $tile_latency + 35.0}]
  set iterm [$inst findITerm clk]
  set buffers [delay_to [list $iterm] $target]
  puts [format "%s with %d buffers, clock pin arrival %.1f ps against %.1f (tap mean %.1f)" \
    [$inst getName] $buffers [latest [list $iterm]] $target $tap_mean]
}

# PORT AND TAP REGISTERS
# The tiles' pins and the port budgets count from the mean clock arrival, but
# the tree builder leaves some registers on leaves far from it. Each tap
# register more than 30 ps after its pair's mean, and each register on a
# port path more than 30 ps from its domain's mean, is hung from the net of
# its own branch whose driver arrives nearest the target, within 40 um. A
# net takes at most six such registers, to keep its slew. Early tap
# registers stay, since hold repair serves them. The reset synchronizers
# count as port registers, since the reset pins count from the mean too.
set means [register_means]

proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }

    if {$driver eq ""} {
      return $net
    }

    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_balance_* [$inst getName]]} {
      return $net
    }

    set net [[$inst findITerm A] getNet]
  }
}

# A net of the tree that drives buffers alone
proc inner_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }

  return 1
}

set interface_inputs [get_ports -filter "direction == input" {cmd_* corr_* snap_* reg_* rst_*}]
set interface_outputs [get_ports -filter "direction == output" {cmd_* corr_* snap_* reg_*}]
set port_registers {}

foreach cell [concat [get_fanout -from $interface_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $interface_outputs -startpoints_only -only_cells -flat]] {
  dict set port_registers [get_full_name $cell] 1
}

set moved 0
set moved_leaf_count 0
set stranded {}
set taken {}
set moved_leaves {}

dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if {![dict exists $means $clock]} {
    continue
  }

  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    set inst_name [file dirname $pin_name]

    set arrival [expr {[dict get $corners slow] * 1e12}]

    if {[dict exists $port_registers $inst_name]} {
      set target [dict get $means $clock]
      set off [expr {abs($arrival - $target)}]
    } elseif {[regexp {^u_tap([0-3])/} $inst_name -> pair]} {
      set tap [dict get $tap_arrivals $pair]
      set target [expr {[tcl::mathop::+ {*}$tap] / [llength $tap]}]
      set off [expr {$arrival - $target}]
    } else {
      continue
    }

    if {$off <= 30.0} {
      continue
    }

    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 945 "The database has no pin $pin_name."
    }

    lassign [location $iterm] register_x register_y
    set best ""
    set best_score [expr {abs($arrival - $target) - 15.0}]

    # One ps off the target counts as much as 2 um of wire
    foreach driver [tree_of [tree_root [$iterm getNet]]] {
      lassign [location $driver] driver_x driver_y
      set distance [expr {(abs($driver_x - $register_x) + abs($driver_y - $register_y)) / double($dbu)}]
      set driver_arrival [slow_arrival [iterm_pin $driver]]

      set net_name [[$driver getNet] getName]
      if {$distance > 40.0 || $driver_arrival eq "" || ([dict exists $taken $net_name] && [dict get $taken $net_name] >= 6)} {
        continue
      }

      set score [expr {abs($driver_arrival + 10.0 - $target) + 0.5 * $distance}]
      if {$score < $best_score} {
        set best_score $score
        set best $driver
      }
    }

    # Without such a net the register's whole leaf moves: its buffer is
    # driven from an inner net of the branch within 150 um that arrives
    # within 20 ps of the wanted time, once for each leaf. Within 80 um the
    # batch_start registers of taps 2 and 3 found none.
    if {$best eq ""} {
      set leaf_net [$iterm getNet]
      set leaf_driver ""

      foreach leaf_iterm [$leaf_net getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
          set leaf_driver [$leaf_iterm getInst]
        }
      }

      if {[dict exists $moved_leaves [$leaf_net getName]]} {
        lappend stranded [list $iterm $arrival $target]
        continue
      }

      if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]] \
        || [string match clock_balance_* [$leaf_driver getName]]} {
        puts [format "%s stays at %.1f ps against %.1f, no nearer tree net" $pin_name $arrival $target]
        continue
      }

      set leaf_input [$leaf_driver findITerm A]
      set wanted [expr {[slow_arrival [iterm_pin $leaf_input]] - ($arrival - $target)}]
      lassign [location $leaf_input] leaf_x leaf_y
      set best_score 1e9

      foreach driver [tree_of [tree_root [$leaf_input getNet]]] {
        if {![inner_net [$driver getNet]]} {
          continue
        }

        set driver_arrival [slow_arrival [iterm_pin $driver]]
        lassign [location $driver] driver_x driver_y
        set distance [expr {(abs($driver_x - $leaf_x) + abs($driver_y - $leaf_y)) / double($dbu)}]

        if {$driver_arrival eq "" || $distance > 150.0 || abs($driver_arrival + 10.0 - $wanted) > 20.0} {
          continue
        }

        set score [expr {abs($driver_arrival + 10.0 - $wanted) + 0.5 * $distance}]
        if {$score < $best_score} {
          set best_score $score
          set best $driver
        }
      }

      dict set moved_leaves [$leaf_net getName] 1

      if {$best eq ""} {
        lappend stranded [list $iterm $arrival $target]
        continue
      }

      $leaf_input disconnect
      $leaf_input connect [$best getNet]
      incr moved_leaf_count
      puts [format "Leaf %s of %s (%.1f ps against %.1f) now hangs from the net of %s/%s (%.1f ps)" \
        [$leaf_net getName] $pin_name $arrival $target [[$best getInst] getName] [[$best getMTerm] getName] \
        [slow_arrival [iterm_pin $best]]]
      continue
    }

    $iterm disconnect
    $iterm connect [$best getNet]
    dict incr taken [[$best getNet] getName]
    incr moved
    puts [format "%s from %.1f ps to the net of %s/%s (%.1f ps) against %.1f" $pin_name $arrival \
      [[$best getInst] getName] [[$best getMTerm] getName] [slow_arrival [iterm_pin $best]] $target]
  }
}

estimate_parasitics -placement

# A register that is still late, or whose leaf has moved already, gets a
# buffer of its own beside it, driven from the inner net of its branch
# within 200 um that comes nearest the target. The control registers of
# the southern taps often find no earlier leaf nearby.
set own_buffers 0

foreach entry $stranded {
  lassign $entry iterm arrival target
  set pin_name "[[$iterm getInst] getName]/CLK"
  set now [slow_arrival [iterm_pin $iterm]]

  if {$now - $target <= 30.0} {
    continue
  }

  lassign [location $iterm] register_x register_y
  set best ""
  set best_score [expr {$now - $target}]

  foreach driver [tree_of [tree_root [$iterm getNet]]] {
    if {![inner_net [$driver getNet]]} {
      continue
    }

    set driver_arrival [slow_arrival [iterm_pin $driver]]
    lassign [location $driver] driver_x driver_y
    set distance [expr {(abs($driver_x - $register_x) + abs($driver_y - $register_y)) / double($dbu)}]

    # The own buffer and its wire add about 30 ps, and 10 more for each 50 um
    if {$driver_arrival eq "" || $distance > 200.0} {
      continue
    }

    set score [expr {abs($driver_arrival + 30.0 + $distance / 5.0 - $target) + 0.05 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best $driver
    }
  }

  if {$best eq ""} {
    puts [format "%s stays at %.1f ps against %.1f, no earlier net within 200 um" $pin_name $now $target]
    continue
  }

  $iterm disconnect
  $iterm connect [$best getNet]
  add_buffer [list $iterm] BUFx4_ASAP7_75t_L
  incr own_buffers
  estimate_parasitics -placement
  puts [format "%s from %.1f ps to a buffer of its own on the net of %s/%s, now %.1f ps against %.1f" $pin_name $now \
    [[$best getInst] getName] [[$best getMTerm] getName] [slow_arrival [iterm_pin $iterm]] $target]
}

puts "Hung $moved port and tap registers from other tree nets, $moved_leaf_count leaves from earlier nets, and gave $own_buffers registers a buffer of their own."

# CLOCK PIN SLEW
# The tree builder can put a register on a leaf whose other sinks are far
# away, where its clock slew exceeds sign-off's 60 ps at TT. A register more
# than 50 um from its leaf's driver gets a buffer beside it on the same
# net. So does a register hung from a trunk net that spans more than 80 um.
set far_sinks 0

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }

  set driver ""
  set sinks {}
  set trunk 0
  set xs {}
  set ys {}

  foreach iterm [$net getITerms] {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y

    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 1
    }
  }

  if {$driver eq "" || ![llength $sinks]} {
    continue
  }

  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  lassign [location $driver] driver_x driver_y

  foreach iterm $sinks {
    lassign [location $iterm] sink_x sink_y
    if {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($dbu) > 50.0 || ($trunk && $span > 80.0)} {
      add_buffer [list $iterm] BUFx4_ASAP7_75t_L
      incr far_sinks
    }
  }
}

estimate_parasitics -placement
puts "Gave $far_sinks registers far from their leaf driver a buffer beside them."

# GATED GROUPS
# The tree builder balances the net behind each clock gate on its own, and
# the gates near the root come out early, so the paths out of their
# registers need many hold buffers. The clock pin of every gate whose
# registers are on average more than 25 ps ahead of their domain's mean is
# delayed by the difference. This comes after the SRAM, tile and register
# moves, which change the means, and ahead of the test clock balance, which
# reads them.
proc gated_registers {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]

  foreach output [tree_of [lindex $nets 0]] {
    lappend nets [$output getNet]
  }

  set registers {}

  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
  }

  return $registers
}

set means [register_means]
set delayed_gates 0

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }

  set registers [gated_registers $inst]
  set clock_pin [$inst findITerm CLK]
  set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [[iterm_pin $clock_pin] vertices] 0] rise]] 0]

  if {![llength $registers] || ![dict exists $means $clock]} {
    continue
  }

  set arrivals [lmap iterm $registers { slow_arrival [iterm_pin $iterm] }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set gap [expr {[dict get $means $clock] - $mean}]

  if {$gap <= 25.0} {
    continue
  }

  # delay_to stops 15 ps short of its target
  set buffers [delay_to [list $clock_pin] [expr {[latest [list $clock_pin]] + $gap + 15.0}]]
  incr delayed_gates
  puts [format "Clock gate %s: %d registers %.1f ps ahead of the %s mean, %d buffers on its clock pin" \
    [$inst getName] [llength $registers] $gap $clock $buffers]
}

puts "Delayed $delayed_gates clock gates."
register_means

# TEST CLOCK BALANCE
# In the test modes every top flop shifts on clk_scan0, but the readout and
# register trees are some 700 ps shorter than the core tree, which is
# balanced against the tiles. The scan clock input of their muxes is
# delayed by the difference at SS, which leaves the functional clocks as
# they are. The probe clock on clk_scan0 stops at the muxes, which case
# analysis holds on their functional input.
create_clock -name scan_probe -period 10000 [get_ports clk_scan0]
set_propagated_clock [get_clocks scan_probe]
sta::worst_slack_cmd max

proc mux_pins {domain} {
  set block [ord::get_db_block]
  set scan_pin ""
  set scan_arrival 1e9
  set output_arrival ""

  foreach inst [$block getInsts] {
    if {![string match u_clock_mux_$domain/* [$inst getName]]} {
      continue
    }

    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }

      set arrivals [::clock_arrival::at_vertex [lindex [[iterm_pin $iterm] vertices] 0] rise]
      if {[$iterm isInputSignal] && [dict exists $arrivals scan_probe slow]} {
        set time [expr {[dict get $arrivals scan_probe slow] * 1e12}]
        if {$time < $scan_arrival} {
          set scan_arrival $time
          set scan_pin $iterm
        }
      }

      if {[$iterm isOutputSignal]} {
        dict for {clock corners} $arrivals {
          if {$clock ne "scan_probe" && [dict exists $corners slow]} {
            set time [expr {[dict get $corners slow] * 1e12}]
            if {$output_arrival eq "" || $time > $output_arrival} {
              set output_arrival $time
            }
          }
        }
      }
    }
  }

  if {$scan_pin eq "" || $output_arrival eq ""} {
    utl::error FLW 942 "Clock mux u_clock_mux_$domain has no scan input or no clocked output."
  }

  return [list $scan_pin $scan_arrival $output_arrival]
}

# Tree depth of a domain below its mux, in ps
set domain_clocks {core clk_core rd clk_rd reg clk_reg}
set means [register_means]

foreach {domain clock} $domain_clocks {
  lassign [mux_pins $domain] scan_pin scan_arrival output_arrival
  dict set depth $domain [expr {[dict get $means $clock] - $output_arrival}]
  dict set scan_at $domain $scan_arrival
  puts [format "Clock mux %s: scan input at %.1f ps, tree depth %.1f ps" $domain $scan_arrival [dict get $depth $domain]]
}

foreach domain {rd reg} {
  set target [expr {[dict get $scan_at core] + [dict get $depth core] - [dict get $depth $domain]}]
  set scan_pin [lindex [mux_pins $domain] 0]
  set buffers [delay_to [list $scan_pin] [expr {$target + 7.0}] 12]
  puts [format "Clock mux %s: %d buffers on its scan input, arrival %.1f ps against %.1f" $domain $buffers \
    [latest [list $scan_pin]] $target]
}

delete_clock [get_clocks scan_probe]

# REPAIR
# The balanced tree is saved before repair. The top's scan chains run
# between gated and free branches of a deep tree, so hold repair needs more
# buffers than the resizer's default share of a fifth of the instances.
# CHAIN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree existed, so most steps
# run between flops on different leaves of a tree some 700 ps deep, and with
# the derates on the branches that the two flops do not share nearly every
# step would need hold buffers. Each chain keeps its flops and its ports,
# but is ordered again leaf by leaf: the leaves in the order of their first
# flop along the old chain, and the flops of a leaf as they were. Steps
# within a leaf share all but the leaf wire. The leaves of one functional
# domain come together, since a step from one domain's tree into another's
# is timed in the test modes only. The buffers left without a load on the
# old steps are removed.
proc chain_members {} {
  set source [open $::env(RESULTS_DIR)/scan_chains.txt]
  set chains {}

  foreach line [split [read $source] "\n"] {
    if {[regexp {^chain (\d+) length (\d+)} $line -> bit length]} {
      dict set chains $bit {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict lappend chains $bit $name
    }
  }

  close $source
  return $chains
}

proc unloaded_buffers {nets} {
  set removed 0

  while {[llength $nets]} {
    set next {}

    foreach net $nets {
      set loads 0
      set driver ""

      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }

      if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
        continue
      }

      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [string match scan_*_buffer_* [$driver getName]]} {
        continue
      }

      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed

      if {$input ne "NULL"} {
        lappend next $input
      }
    }

    set nets $next
  }

  return $removed
}

set steps_before 0
set steps_after 0
set domain_steps 0
set old_nets {}

dict for {bit names} [chain_members] {
  set flops [lmap name $names { $block findInst $name }]

  if {"NULL" in $flops || ![llength $flops]} {
    utl::error FLW 943 "Chain $bit names a flop that the database does not hold."
  }

  set leaves {}
  set leaf_domain {}
  set domains {}
  set previous ""

  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr steps_before
    }

    set previous $leaf
    dict lappend leaves [$leaf getName] $flop

    if {![dict exists $leaf_domain [$leaf getName]]} {
      set clocks [get_property [iterm_pin [$flop findITerm CLK]] clocks]
      set domain [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}]
      dict set leaf_domain [$leaf getName] $domain
      if {$domain ni $domains} {
        lappend domains $domain
      }
    }
  }

  set order {}
  foreach domain $domains {
    dict for {leaf members} $leaves {
      if {[dict get $leaf_domain $leaf] eq $domain} {
        lappend order {*}$members
      }
    }
  }

  incr domain_steps [expr {[llength $domains] - 1}]

  set input_net [$block findNet scan_in_buffered_$bit]
  set output_buffer [$block findInst scan_out_buffer_$bit]

  if {$input_net eq "NULL" || $output_buffer eq "NULL"} {
    utl::error FLW 944 "Chain $bit has lost its port buffers."
  }

  set previous $input_net

  foreach flop $order {
    set scan_input [$flop findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set output_input [$output_buffer findITerm A]
  lappend old_nets [$output_input getNet]
  $output_input disconnect
  $output_input connect $previous

  incr steps_after [expr {[dict size $leaves] - 1}]
}

set removed [unloaded_buffers [lsort -unique $old_nets]]
estimate_parasitics -placement
puts "Chain order by leaf: $steps_before steps between leaves before, $steps_after after, $domain_steps of them between domains; removed $removed buffers"


# TEST MODE NET
# Case analysis holds test_mode here, and the resizer leaves a constant net
# alone, so its loads at the clock muxes and reset bypasses would stay on
# one unbuffered wire. Its repair runs with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

global_connect
detailed_placement
orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# TEST CLOCKS
# Steps between the top's domains and the reset synchronizers' removal are
# timed only with the test clocks.
source $::env(TOP_CONSTRAINTS)/flow_test_clocks.sdc

estimate_parasitics -placement
report_worst_slack -min
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

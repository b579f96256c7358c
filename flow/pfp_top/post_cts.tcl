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
# gate are not timed at the functional clock: they ran through a chain of
# twelve buffers and missed setup by up to 590 ps. The mode files hold it by
# case analysis.
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu

# Arrival of the rising clock edge at a timer pin at the slow corner, in ps,
# midway between early and late
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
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
proc delay_to {iterms target} {
  set count 0

  for {set round 0} {$round < 4} {incr round} {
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
# Each domain's registers, tiles and SRAMs left out
proc register_means {} {
  set means {}

  foreach clock {clk_core clk_rd clk_reg} {
    dict set means $clock [mean_clock_arrival $clock slow]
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
# clocked with the registers.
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
  set best ""
  set best_score 1e9

  # The own buffer and its wire take about 30 ps of the gap
  foreach driver [tree_of $root] {
    set arrival [slow_arrival [iterm_pin $driver]]
    if {$arrival eq "" || $arrival > $target - 50.0} {
      continue
    }

    # One ps of arrival counts as much as 2 um of wire
    lassign [location $driver] driver_x driver_y
    set distance [expr {(abs($driver_x - $sram_x) + abs($driver_y - $sram_y)) / double($dbu)}]
    set score [expr {$target - $arrival + 0.5 * $distance}]

    if {$score < $best_score} {
      set best_score $score
      set best $driver
    }
  }

  set tree_net [expr {$best eq "" ? $root : [$best getNet]}]
  $iterm connect $tree_net

  if {$best ne ""} {
    add_buffer [list $iterm] BUFx12_ASAP7_75t_L [location $best]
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
# delayed on its own.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pfp_tile" || ![regexp {u_tile([0-7])$} [$inst getName] -> tile]} {
    continue
  }

  set tap [dict get $tap_arrivals [expr {$tile / 2}]]
  set tap_mean [expr {[tcl::mathop::+ {*}$tap] / [llength $tap]}]
  set target [expr {$tap_mean - $tile_latency}]
  set iterm [$inst findITerm clk]
  set buffers [delay_to [list $iterm] $target]
  puts [format "%s with %d buffers, clock pin arrival %.1f ps against %.1f (tap mean %.1f)" \
    [$inst getName] $buffers [latest [list $iterm]] $target $tap_mean]
}

# REPAIR
# The balanced tree is saved before repair. The top's scan chains run
# between gated and free branches of a deep tree, so hold repair needs more
# buffers than the resizer's default share of a fifth of the instances.
global_connect
detailed_placement
orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# The ECO repairs the routed top on its own extraction of the wires as they
# were before its routing, and routing every net again then moves some of
# them. This stage reads sign-off's own parasitics of the final top and
# changes threshold flavors only. The flavors of a cell share its outline
# and pins, so no wire moves and the parasitics stay those of the final
# layout.
source $::env(SCRIPTS_DIR)/load.tcl

# The SDC that the flow writes holds the port budgets' reference registers
# as the tree stage chose them, and their arrivals have moved since. The
# session therefore starts without constraints and reads the mode's own
# file once the parasitics are in, so that the budgets count from today's
# mean.
set no_constraints $::env(RESULTS_DIR)/6_0_none.sdc
close [open $no_constraints w]
load_design 6_0_routed.odb 6_0_none.sdc
file delete $no_constraints
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# Sign-off names the final database's objects with plain slashes, where
# the flow's database escapes the slash in names that the tree builder made
# from a module's net (clkbuf_0_u_tap3\/gen_slot\[0\].slot_clk). Each
# such name in the name map takes the escape again, and the divider
# becomes the flow's.
proc flow_names {spef copy} {
  set block [ord::get_db_block]
  set source [open $spef]
  set target [open $copy w]
  set renamed 0

  while {[gets $source line] >= 0} {
    if {[string match {\*DIVIDER *} $line]} {
      set line "*DIVIDER /"
    } elseif {[regexp {^\*([0-9]+) (\S*/\S*)$} $line -> index name]} {
      set db_name [string map {\\. .} $name]
      if {[$block findInst $db_name] eq "NULL" && [$block findNet $db_name] eq "NULL"} {
        set escaped [string map {/ \\/} $db_name]
        if {[$block findInst $escaped] ne "NULL" || [$block findNet $escaped] ne "NULL"} {
          set line "*$index [string map {/ \\/} $name]"
          incr renamed
        }
      }
    }

    puts $target $line
  }

  close $source
  close $target
  return $renamed
}

foreach corner $::env(CORNERS) {
  set spef $::env(SIGNOFF_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
  if {![file readable $spef]} {
    utl::error FLW 970 "Sign-off's parasitics $spef cannot be read."
  }

  set copy $::env(RESULTS_DIR)/6_0_$corner.spef
  puts "[flow_names $spef $copy] names of $spef escaped"
  read_spef -corner $corner $copy
  file delete $copy
}

report_parasitic_annotation -report_unannotated
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

lassign $::env(CORNERS) slow fast

# Sign-off's limit is 320 ps; the stage aims under it.
set slew_target 300
set setup_margin 5.0
set hold_margin 5.0

proc report_state {when} {
  puts [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d slew violations" $when \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count]]
}

report_state "Before"

# FLAVOR SWAP
# Returns 1 when the cell took the flavor (R, L or SL). Tiles, macros, the
# clock tree and the dont_touch buffers of the test control trees keep
# theirs.
set swaps {}

proc swap {inst flavor} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem old] || $old eq $flavor || [$inst isDoNotTouch]} {
    return 0
  }

  if {[[ord::get_db] findMaster $stem$flavor] eq "NULL"} {
    return 0
  }

  replace_cell [$inst getName] $stem$flavor
  dict set ::swaps [$inst getName] [list $master $stem$flavor]
  return 1
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }

  return [string match ICG* [[$inst getMaster] getName]]
}

# The cells that drive the path's data, the launch register among them
proc path_cells {path} {
  set cells {}

  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
      continue
    }

    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [clock_cell $inst]} {
      continue
    }

    lappend cells $inst
  }

  return $cells
}

# A swap invalidates the timer's paths, so the cells are listed first
proc failing_cells {delay scene margin} {
  set cells {}

  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    foreach inst [path_cells $path] {
      dict set cells $inst 1
    }
  }

  return [dict keys $cells]
}

proc worst_through {inst delay scene} {
  set worst 1e9

  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }

    set pin [sta::find_pin [$iterm getName]]
    foreach path [find_timing_paths -path_delay $delay -through $pin -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }

  return $worst
}

# SETUP AND SLEW
# Cells on a path short of the setup margin, and drivers of nets over the
# slew target, take the fastest flavor, unless hold through them at the
# fast corner falls below its margin.
proc speed_up {inst} {
  set master [[$inst getMaster] getName]
  if {![swap $inst SL]} {
    return 0
  }

  if {[worst_through $inst min $::fast] < $::hold_margin} {
    replace_cell [$inst getName] $master
    dict unset ::swaps [$inst getName]
    return 0
  }

  return 1
}

# RVT, unless setup through the cell at the slow corner falls below 20 ps
proc slow_down {inst} {
  set master [[$inst getMaster] getName]
  if {![swap $inst R]} {
    return 0
  }

  if {[worst_through $inst max $::slow] < 20.0} {
    replace_cell [$inst getName] $master
    dict unset ::swaps [$inst getName]
    return 0
  }

  return 1
}

# The drivers of the cell's inputs take SLVT, and above those that have it
# already, the drivers of theirs, up to the given depth
proc sharpen {inst depth} {
  set changed 0

  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }

    foreach upstream [[$input getNet] getITerms] {
      set driver [$upstream getInst]
      if {![$upstream isOutputSignal] || [[$driver getMaster] isBlock] || [clock_cell $driver]} {
        continue
      }

      if {[string match *_SL [[$driver getMaster] getName]]} {
        if {$depth > 1} {
          incr changed [sharpen $driver [expr {$depth - 1}]]
        }
      } else {
        incr changed [speed_up $driver]
      }
    }
  }

  return $changed
}

set report $::env(RESULTS_DIR)/6_0_vt_eco_slew.rpt

for {set round 1} {$round <= 4} {incr round} {
  set changed 0

  foreach inst [failing_cells max $slow $setup_margin] {
    incr changed [speed_up $inst]
  }

  set_max_transition $slew_target [current_design]
  report_check_types -max_slew -violators -scenes $slow > $report
  set_max_transition 320 [current_design]
  set source [open $report]

  foreach line [split [read $source] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }

    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 975 "The timer has no pin $name from the slew report."
    }

    # An output port is a load without an instance
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      set db_pin [$block findBTerm $name]
    }

    set net [$db_pin getNet]

    # A driver that is SLVT already gets a sharper input edge instead, and
    # its loads take RVT, whose inputs load the net less.
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$driver getMaster] isBlock] || [clock_cell $driver]} {
        continue
      }

      if {[string match *_SL [[$driver getMaster] getName]]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] && ![clock_cell [$load getInst]]} {
            incr changed [slow_down [$load getInst]]
          }
        }

        incr changed [sharpen $driver 3]
      } else {
        incr changed [speed_up $driver]
      }
    }
  }

  close $source
  report_state "Round $round, $changed cells swapped"
  if {!$changed} {
    break
  }
}

# HOLD
# Cells on a path short of the hold margin take the slowest flavor.
for {set round 1} {$round <= 4} {incr round} {
  set changed 0

  foreach inst [failing_cells min $fast $hold_margin] {
    incr changed [slow_down $inst]
  }

  report_state "Hold round $round, $changed cells to RVT"
  if {!$changed} {
    break
  }
}

# CLOCK LEAVES
# A hold miss that is left once its data path is all RVT takes an earlier
# capture clock or a later launch clock: a buffer of the capture register's
# clock, the leaf first and then the two above it, goes to SLVT, or one of
# the launch register's to RVT. A swap stays only when the worst hold slack
# improves and the worst setup slack stays above its margin.
proc clock_driver {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm A]
  }

  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }

  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }

  return ""
}

# The leaf buffer and the two buffers above it
proc clock_buffers {register} {
  set buffers {}
  set inst $register

  for {set level 0} {$level < 3} {incr level} {
    set inst [clock_driver $inst]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }

    lappend buffers $inst
  }

  return $buffers
}

for {set round 1} {$round <= 4} {incr round} {
  if {[sta::worst_slack_cmd min] * 1e12 >= $hold_margin} {
    break
  }

  set leaves {}

  foreach path [find_timing_paths -path_delay min -scenes $fast -slack_max $hold_margin \
                  -group_path_count 100 -endpoint_path_count 1] {
    foreach {end flavor} [list endpoint SL startpoint R] {
      set pin [sta::sta_to_db_pin [get_property $path $end]]
      if {$pin ne "NULL"} {
        foreach buffer [clock_buffers [$pin getInst]] {
          lappend leaves [list $buffer $flavor]
        }
      }
    }
  }

  set changed 0

  foreach leaf $leaves {
    lassign $leaf inst flavor
    if {$inst eq "" || [sta::worst_slack_cmd min] * 1e12 >= $hold_margin} {
      continue
    }

    set hold_before [sta::worst_slack_cmd min]
    set setup_before [sta::worst_slack_cmd max]
    set master [[$inst getMaster] getName]
    if {![swap $inst $flavor]} {
      continue
    }

    set setup_floor [expr {min($setup_before, $setup_margin * 1e-12)}]
    if {[sta::worst_slack_cmd min] <= $hold_before || [sta::worst_slack_cmd max] < $setup_floor} {
      replace_cell [$inst getName] $master
      dict unset swaps [$inst getName]
    } else {
      incr changed
    }
  }

  report_state "Clock leaves, round $round, $changed swapped"
  if {!$changed} {
    break
  }
}

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps at TT, a corner that this
# stage does not load. At SS the same pins read about 1.18 times their TT
# slew, so a leaf whose register reads over 65 ps at SS takes SLVT, where
# hold and setup keep their margins.
set clock_slew_target 65.0
set leaves {}

foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $clock_slew_target && $slew < 1e6} {
    set driver [clock_driver [[sta::sta_to_db_pin $pin] getInst]]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      dict set leaves [$driver getName] $driver
    }
  }
}

set changed 0

dict for {name inst} $leaves {
  set hold_before [sta::worst_slack_cmd min]
  set setup_before [sta::worst_slack_cmd max]
  set master [[$inst getMaster] getName]
  if {![swap $inst SL]} {
    continue
  }

  set hold_floor [expr {min($hold_before, $hold_margin * 1e-12)}]
  set setup_floor [expr {min($setup_before, $setup_margin * 1e-12)}]
  if {[sta::worst_slack_cmd min] < $hold_floor || [sta::worst_slack_cmd max] < $setup_floor} {
    replace_cell $name $master
    dict unset swaps $name
  } else {
    incr changed
  }
}

report_state "Clock pin slew, [dict size $leaves] leaves over [format %.0f $clock_slew_target] ps, $changed to SLVT"

dict for {name masters} $swaps {
  puts "Swapped $name: [join $masters { -> }]"
}

puts "ECO: [dict size $swaps] cells changed flavor"
report_state "After"
report_checks -path_delay min -scenes $fast -format full_clock_expanded

# SUPPLY PINS
# The global connections pass over dont_touch cells, so a test control
# tree buffer whose supply pins were left open at placement is connected
# here, with its dont_touch lifted for the connection only.
set opened 0

foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }

  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      $inst setDoNotTouch 0
      $iterm connect [$block findNet $supply]
      $inst setDoNotTouch 1
      incr opened
    }
  }
}

puts "Connected $opened open supply pins of dont_touch cells."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

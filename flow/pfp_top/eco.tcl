# The flow repairs timing with both corners loaded, which moves the port
# budgets' reference register (signoff help timing), so its view of the
# port paths differs from sign-off's. This stage repairs setup on the
# routed top as sign-off times it: func.sdc alone at SS with extracted
# parasitics. It only swaps cells to a faster threshold voltage, whose
# layout has the same outline and pins, so the routing stays as it is.
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The resizer needs wire values for its length limits, though the delays
# come from the extracted parasitics.
source $::env(PLATFORM_DIR)/setRC.tcl

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_OUTPUT_DIR)/5_route_eco.spef
write_spef $spef
read_spef $spef

proc report_setup {when} {
  puts [format "%s: setup %.1f ps, TNS %.1f ps" $when \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

report_setup "Before the ECO"

# THRESHOLD VOLTAGE SWAP
# Sizing and buffering with a new global route failed: the global route
# deleted every detailed wire, and the router's first pass then found over
# a million violations. The ECO therefore keeps to swaps that need no
# routing, and checks that nothing else changed.
proc connections {inst} {
  return [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
}

set ::routed_before 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr ::routed_before
  }
}

set before {}
set wired {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set wired [$inst getName] [connections $inst]
}

# The router's callbacks on a swap need its routes in the session. A new
# global route would delete the detailed wires, so the guides of the
# route are read instead.
read_guides $::env(ECO_GUIDES)
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -match_cell_footprint -verbose

# Every change must be the same cell in another flavor, whose outline and
# pins match, since no net is routed again.
proc flavorless {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

# The resizer sizes a few cells up even with only threshold swaps asked for.
# Those go back to their own size, in the flavor that the resizer chose.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set old [dict get $before [$inst getName]]
  set new [[$inst getMaster] getName]
  if {[flavorless $old] ne [flavorless $new]} {
    regexp {_ASAP7_75t_(L|R|SL)$} $new flavor
    set master [[ord::get_db] findMaster [flavorless $old]$flavor]
    if {$master eq "NULL"} {
      set master [[ord::get_db] findMaster $old]
    }

    $inst swapMaster $master
    incr resized
  }
}

puts "ECO: $resized resized cells put back to their own size"

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    utl::error FLW 951 "The ECO added $name, which has no routing."
  }

  if {[dict get $before $name] ne $master} {
    if {[flavorless [dict get $before $name]] ne [flavorless $master]} {
      utl::error FLW 952 "The ECO made $name a $master, which is not a flavor of [dict get $before $name]."
    }

    incr swapped
  }

  if {[dict get $wired $name] ne [connections $inst]} {
    utl::error FLW 953 "The ECO changed the connections of $name."
  }
}

# The detailed wires must be all there
set wires 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wires
  }
}

if {$wires != $::routed_before} {
  utl::error FLW 954 "[expr {$::routed_before - $wires}] nets lost their wires in the ECO."
}

puts "ECO: $swapped cells swapped"
report_setup "After the ECO"
file delete $spef

write_db $::env(ECO_OUTPUT_DIR)/5_route.odb

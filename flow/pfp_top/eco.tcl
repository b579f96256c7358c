# The flow repairs timing with both corners loaded, which moves the port
# budgets' reference register (signoff help timing), so its view of the
# port paths differs from sign-off's. This stage repairs setup on the
# routed top as sign-off times it: func.sdc alone at SS with extracted
# parasitics. Only the cells that change move, and only their nets are
# routed again.
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_OUTPUT_DIR)/5_route_before_eco.spef
write_spef $spef
read_spef $spef

puts [format "Before repair: setup %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# GLOBAL ROUTE
# The repair estimates wires from a fresh global route of every net. The
# detailed wires stay, and only changed nets lose them below.
remove_fillers
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
estimate_parasitics -global_routing

# State of every cell and net, to find what the repair changes
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# REPAIR
# Hold buffers stay, since this session has no fast corner to show what
# their removal would cost.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose

# Only new and resized cells are legalized. The others are locked and
# released afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
    && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

check_placement -verbose

# ROUTING OF THE CHANGED NETS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}

foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set changed $name $net
  }
}

puts "ECO: [dict size $changed] nets to route again"

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)

# FILL AND SAVE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUTPUT_DIR)/5_route.odb

# Timing of the routed result, extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts [format "After repair: setup %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
file delete $spef

# The global route estimate reads the row-bit wires to the taps and some
# hold and setup paths differently from the routed wires: sign-off of the
# routed top found slew up to 0.366 ns against 0.32, hold at FF down to
# -45.7 ps and setup at SS down to -51.4 ps. This stage repairs them on the
# routed database with its extracted parasitics, and routes only what it
# changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_3_routed.sdc
set_propagated_clock [all_clocks]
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

# REPAIR
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -allow_setup_violations -verbose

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
# The router read the kept wires of unchanged nets as obstacles beside new
# routes for every net and reported half a million violations in its first
# pass. Every signal wire is therefore removed, and every net is routed
# again along its global route, which the repair changed only for the nets
# that it touched.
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

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract 5_4_eco_after
report_state "After the ECO"
file delete $::env(RESULTS_DIR)/5_4_eco_before.spef $::env(RESULTS_DIR)/5_4_eco_after.spef

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

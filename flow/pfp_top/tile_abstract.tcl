set corner $::env(ABSTRACT_CORNER)
set views $::env(TILE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $views

# LIBRARIES
# The 2021 and 2022 releases, as in the platform's lists, which leave out a
# later release of one FF library.
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_*VT_${process}_nldm_2\[12\]*.lib*]

if {[llength $libraries] != 15} {
  error "Expected the 15 $process cell libraries of three Vt flavours, found [llength $libraries]."
}

foreach library $libraries {
  read_liberty $library
}

# DATABASE
read_db $::env(TILE_DATABASE)

# PARASITICS
# A routed tile is read with its extracted parasitics and its built clock
# tree, before the constraints, so that the port delays count from the
# tree's mean arrival. A placed tile gets wire estimates and ideal clocks.
source $platform/setRC.tcl
set routed [expr {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""}]

if {$routed} {
  read_spef $::env(TILE_SPEF)
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The tile's functional SDC is read without set_driving_cell, because
# write_timing_model would count the driving cell into every arc.
set source [open $::env(TILE_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]

set stripped $views/pfp_tile_$corner.sdc
set target [open $stripped w]
puts $target [join $lines "\n"]
close $target
read_sdc $stripped

if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# INSERTION DELAY
# The top balances its tree against the mean clock arrival at the tile's
# registers, which the model does not state.
set latency [open $views/pfp_tile_${corner}_latency.txt w]
puts $latency [format "%.1f" [mean_clock_arrival clk_core]]
close $latency

# The model carries no source latency, as in the flow's own abstracts.
set_clock_latency -source 0 [all_clocks]

# VIEWS
# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives the fast view the slow clock-to-output,
# which hides hold misses at the top.
write_timing_model -library_name pfp_tile_$corner -cell_name pfp_tile $views/pfp_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pfp_tile.lef
}

set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Power is estimated at the typical corner, where the drop is judged, with
# the 2021 and 2022 releases as in the platform's lists.
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_2\[12\]*.lib*]

if {[llength $libraries] != 15} {
  error "Expected the 15 TT cell libraries of three Vt flavours, found [llength $libraries]."
}

foreach library $libraries {
  read_liberty $library
}

# DESIGN
read_db $::env(TILE_DATABASE)
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# The product arrays toggle about half their nets each cycle with random
# tableaux, so every net of the tile is given that rate.
set_power_activity -global -activity 0.5 -duty 0.5
set_power_activity -input -activity 0.5 -duty 0.5

# POWER
report_power
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set output [open $::env(TILE_POWER) w]
puts $output [format "%.6f" [expr {$total * 1e3}]]
close $output
puts [format "Tile power estimate %.3f mW" [expr {$total * 1e3}]]

set platform $::env(FLOW_HOME)/platforms/asap7

# CORNERS
# Both corners are loaded, so that each port budget refers to the register
# nearest the mean clock arrival at SS and at FF alike.
define_corners slow fast

foreach {corner process} {slow SS fast FF} {
  set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_*VT_${process}_nldm_2\[12\]*.lib*]

  if {[llength $libraries] != 15} {
    error "Expected the 15 $process cell libraries of three Vt flavours, found [llength $libraries]."
  }

  foreach library [concat $libraries $::env(VIEW_LIBRARIES_[string toupper $corner])] {
    read_liberty -corner $corner $library
  }
}

# DESIGN
read_db $::env(VIEW_DATABASE)
read_spef -corner slow $::env(VIEW_SPEF_SLOW)
read_spef -corner fast $::env(VIEW_SPEF_FAST)

# CONSTRAINTS
# The mode's SDC counts its port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC)

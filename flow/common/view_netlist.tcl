source [file join [file dirname [info script]] view_check.tcl]

set design $::env(VIEW_DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2\[12\]*.lib*]

if {[llength $libraries] != 15} {
  error "Expected the 15 SS cell libraries of three Vt flavours, found [llength $libraries]."
}

foreach library [concat $libraries $::env(VIEW_LIBRARIES)] {
  read_liberty $library
}

# NETLIST
quietly $::env(VIEW_NETLIST) {
  read_verilog $::env(VIEW_NETLIST)
  link_design $design
}

if {$failures} {
  verdict view_netlist
}

set ports [get_ports *]
puts "netlist: [llength $ports] ports"

if {[info exists ::env(VIEW_PORTS)]} {
  set target [open $::env(VIEW_PORTS) w]

  foreach port $ports {
    puts $target "[get_full_name $port] [get_property $port direction]"
  }

  close $target
}

# PARASITICS
# Each file must name this design and annotate it without a warning.
foreach spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}] {
  set source [open $spef]
  set head [read $source 2000]
  close $source

  if {![regexp -line {^\*DESIGN "([^"]+)"} $head -> name] || $name ne $design} {
    fail "$spef does not name $design as its design"
    continue
  }

  quietly $spef { read_spef $spef }
  puts "parasitics: $spef read"
}

# CONSTRAINTS
if {[info exists ::env(VIEW_SDC)]} {
  quietly $::env(VIEW_SDC) { read_sdc $::env(VIEW_SDC) }
  set clocks [all_clocks]

  if {![llength $clocks]} {
    fail "$::env(VIEW_SDC) defines no clock"
  }

  puts "constraints: [llength $clocks] clocks ([join [lmap clock $clocks { get_name $clock }] {, }])"
}

verdict view_netlist

# SETTINGS
# The top's rules for its tile pass TILE_*, and the hand-off views of either
# level pass ABSTRACT_*.
proc setting {name} {
  foreach prefix {ABSTRACT TILE} {
    if {[info exists ::env(${prefix}_$name)]} {
      return $::env(${prefix}_$name)
    }
  }

  return ""
}

set corner $::env(ABSTRACT_CORNER)
set views [setting VIEWS]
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

# The macros' views for this corner, at the top
foreach library [setting LIBRARIES] {
  read_liberty $library
}

# DATABASE
read_db [setting DATABASE]
set design [[ord::get_db_block] getName]

# PARASITICS
# A routed block is read with its extracted parasitics and its built clock
# tree, before the constraints, so that the port delays count from the
# tree's mean arrival. A placed block gets wire estimates and ideal clocks.
source $platform/setRC.tcl
set spef [setting SPEF]
set routed [expr {$spef ne ""}]

if {$routed} {
  read_spef $spef
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The functional SDC is read without set_driving_cell, because
# write_timing_model would count the driving cell into every arc. Its input
# delays are left out too, since the model does not use them and the input
# checks below set their own.
set source [open [setting SDC]]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*(set_driving_cell|set_input_delay)\s}]

set stripped $views/${design}_$corner.sdc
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
set latency [open $views/${design}_${corner}_latency.txt w]
puts $latency [format "%.1f" [mean_clock_arrival clk_core]]
close $latency

# The model carries no source latency, as in the flow's own abstracts.
set_clock_latency -source 0 [all_clocks]

# VIEWS
# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives the fast view the slow clock-to-output,
# which hides hold misses at the top.
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
set source [open $views/${design}_$corner.lib]
set model [split [read $source] "\n"]
close $source

# INPUT CHECKS
# write_timing_model leaves out the timing derates and takes each input at
# an ideal slew, so its setup and hold checks read tens of ps less than
# the tile's own paths behind a slow row input at the top. Each input's checks are
# measured again here with the derates on, from an input delay of zero at
# the clock port and without uncertainty, since the top adds its own. They
# are written as tables over the input's slew, whose last point is the
# slew limit that the view sets on the input. Each input is timed against
# the one clock that the model relates its checks to.
set clock_ports {}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] $clock
  }
}

set related {}
set pin ""

foreach line $model {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)";} $line -> clock_pin

  if {[regexp {timing_type : (setup|hold)_rising;} $line]} {
    dict set related $pin $clock_pin 1
  }
}

set inputs [all_inputs -no_clocks]
set groups {}

foreach port $inputs {
  set name [get_full_name $port]

  if {![dict exists $related $name]} {
    continue
  }

  set clock_pins [dict keys [dict get $related $name]]

  # An asynchronous input that reaches synchronizers on several clocks (the
  # top's rst_core_n) keeps the model writer's own checks.
  if {[llength $clock_pins] > 1} {
    puts "Input $name keeps the model's checks against {$clock_pins}."
    continue
  }

  if {![dict exists $clock_ports [lindex $clock_pins 0]]} {
    error "Input $name of $design has checks against {$clock_pins} in the view, not against a clock port."
  }

  dict lappend groups [dict get $clock_ports [lindex $clock_pins 0]] $port
}

set slews {0 80 160 240 320}
unset_clock_uncertainty -setup -hold [all_clocks]

dict for {clock ports} $groups {
  set_input_delay 0 -clock $clock $ports
}

set checks {}

foreach slew $slews {
  set_input_transition $slew $inputs

  dict for {clock ports} $groups {
    set period [get_property $clock period]

    foreach port $ports {
      set name [get_full_name $port]

      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]

        # Setup is the period less the slack, and hold the negative slack.
        if {[string is double -strict $setup] && abs($setup) < 1e6} {
          dict lappend checks "$name setup $edge" [format %.3f [expr {$period - $setup}]]
        }

        if {[string is double -strict $hold] && abs($hold) < 1e6} {
          dict lappend checks "$name hold $edge" [format %.3f [expr {-$hold}]]
        }
      }
    }
  }
}

if {![dict size $checks]} {
  error "No input of $design has a timed path to a register."
}

# OUTPUT ARCS
# The model writer leaves the derates out of the output arcs too, and
# sign-off derates no arc of a macro, so hold out of the tile would read
# several ps better through the view than on its own derated path. Each arc is
# therefore scaled by the SDC's early derate in the fast view and by its
# late derate in the slow view, which covers clock tree, register and wire
# alike since cells and nets share one factor. A view holds one table for
# both checks, so the slow view reads hold at SS 10% later than the tile
# does, which flat timing judges instead.
set derates {}

foreach line $lines {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind factor]} {
    dict set derates $side $kind $factor
  }
}

foreach side {early late} {
  if {![dict exists $derates $side cell] || ![dict exists $derates $side net]
      || [dict get $derates $side cell] != [dict get $derates $side net]} {
    error "The SDC of $design needs one $side derate for cells and nets alike, found {$derates}."
  }
}

set arc_scale [dict get {slow {late cell} typical {} fast {early cell}} $corner]
set arc_scale [expr {[llength $arc_scale] ? [dict get $derates {*}$arc_scale] : 1.0}]

set patched {}
set pin ""
set check ""
set output 0
set arc ""
set replaced 0
set scaled 0

foreach line $model {
  regexp {^\s*} $line indent

  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
    set output 0
    set arc ""
  } elseif {[regexp {^\s*direction : output;} $line]} {
    set output 1
  } elseif {$output && [regexp {^\s*cell_(rise|fall)\(} $line]} {
    set arc delay
  } elseif {$arc eq "delay" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    set values {}
    foreach value [split $numbers ","] {
      lappend values [format %.5f [expr {[string trim $value] * $arc_scale}]]
    }
    set line "$head[join $values ,]$tail"
    set arc ""
    incr scaled
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {$check ne "" && [regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    if {[dict exists $checks "$pin $check $edge"]} {
      set values [dict get $checks "$pin $check $edge"]

      if {[llength $values] != [llength $slews]} {
        error "The $check check of $pin ($edge) was timed at [llength $values] of [llength $slews] slews."
      }

      set line [string map {(scalar) (input_slew)} $line]
      lappend patched $line
      set line "$indent  values(\"[join $values {, }]\");"
      incr replaced
      set skip 1
    }
  } elseif {[info exists skip] && [regexp {^\s*values\(} $line]} {
    unset skip
    continue
  } elseif {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    lappend patched "${indent}lu_table_template(input_slew) \{"
    lappend patched "${indent}  variable_1 : constrained_pin_transition;"
    lappend patched "${indent}  index_1(\"[join $slews {, }]\");"
    lappend patched "${indent}\}"
    lappend patched ""
  }

  lappend patched $line

  if {[regexp {^\s*direction : input;} $line] && ![dict exists $clock_ports $pin]} {
    lappend patched "${indent}max_transition : [lindex $slews end];"
  }
}

if {!$replaced} {
  error "No setup or hold check of the written view was replaced."
}

if {!$scaled} {
  error "No output arc of the written view was found to scale."
}

set target [open $views/${design}_$corner.lib w]
puts -nonewline $target [join $patched "\n"]
close $target
puts "View: $replaced input checks timed over slews of [join $slews {, }] ps, $scaled output delay tables scaled by $arc_scale"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "FLAT $mode $corner"
set project [file normalize [file dirname [info script]]/..]
set failures {}

proc given {variable} {
  expr {[info exists ::env($variable)] && $::env($variable) ne ""}
}

set trial [expr {[given FLAT_TRIAL] ? $::env(FLAT_TRIAL) : ""}]

if {$mode ni {func shift capture}} { error "$label: FLAT_MODE must be func, shift or capture" }
if {$corner ni {SS FF}} { error "$label: FLAT_CORNER must be SS or FF" }
if {$trial ni {"" placed}} { error "$label: FLAT_TRIAL must be placed or empty" }
set trial [expr {$trial eq "placed"}]

proc input_file {variable} {
  if {![given $variable]} {
    error "$::label: $variable names no file"
  }
  if {![file readable $::env($variable)]} {
    error "$::label: missing file $::env($variable) ($variable)"
  }
  return $::env($variable)
}

# LIBRARIES
# The 2021 and 2022 releases of three Vt flavours, as in the flow. The SRAMs
# have a typical view only, which the SDC derates by 10%.
suppress_msg 1212

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob -nocomplain $platform/asap7sc7p5t_*_*VT_${corner}_nldm_2\[12\]*.lib*]

if {[llength $libraries] != 15} {
  error "$label: expected the 15 $corner cell libraries of three Vt flavours, found [llength $libraries]"
}

foreach library $libraries {
  read_liberty $library
}

foreach macro {fakeram_256x128 fakeregfile_64x64} {
  if {![file readable $platform/$macro.lib]} { error "$label: missing file $platform/$macro.lib" }
  read_liberty $platform/$macro.lib
}

# NETLISTS
read_verilog [input_file FLAT_TOP_NETLIST]
read_verilog [input_file FLAT_TILE_NETLIST]
link_design pfp_top

# TILE INSTANCES
# A tile netlist that lacks the module leaves black boxes, and a top that
# lost an instance leaves fewer copies. Both would time without complaint.
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set tile_cells [get_cells -quiet -hierarchical -filter "ref_name == pfp_tile" *]
set tile_names {}
foreach cell $tile_cells { lappend tile_names [get_full_name $cell] }
set tile_names [lsort $tile_names]

if {$tile_names ne $tiles} {
  error "$label: the top has pfp_tile instances {$tile_names}, not {$tiles}"
}

set tile_ports {}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    error "$label: $tile is a black box, the tile netlist has no pfp_tile module"
  }
  set leaf_count [llength [get_cells -quiet $tile/*]]
  if {![info exists tile_size]} { set tile_size $leaf_count }
  if {$leaf_count == 0 || $leaf_count != $tile_size} {
    error "$label: $tile has $leaf_count cells, u_tile0 has $tile_size"
  }
  lappend tile_ports {*}[get_pins $tile/*]
}

set black_boxes {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  if {[$instance liberty_cell] eq "NULL"} { lappend black_boxes [get_full_name $instance] }
}
$leaves finish

if {[llength $black_boxes]} {
  error "$label: [llength $black_boxes] cells have no timing view, first [lindex $black_boxes 0]"
}

puts "$label: netlist of [llength [get_cells -hierarchical *]] cells, 8 tiles of $tile_size cells"

# PARASITICS
# The top goes first. OpenSTA then joins each tile's port nets to the top's
# nets at the tile pins. Read the other way round, the top's nets replace
# those port nets and the tile side of every boundary net is lost.
proc spef_design {file} {
  set channel [open $file]
  set design ""
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} break
  }
  close $channel
  return $design
}

set parasitics [expr {!$trial || [given FLAT_TOP_SPEF] || [given FLAT_TILE_SPEF]}]

if {$parasitics} {
  set top_spef [input_file FLAT_TOP_SPEF]
  set tile_spef [input_file FLAT_TILE_SPEF]

  foreach {file design} [list $top_spef pfp_top $tile_spef pfp_tile] {
    set found [spef_design $file]
    if {$found ne $design} { error "$label: $file is the SPEF of '$found', not of $design" }
  }

  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}

# CONSTRAINTS
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register unclocked in shift. The gates' SE pins are
# held at 0 instead, ahead of the SDC so that its port budgets see those
# registers. The clock then passes as in silicon, and the enables are timed
# too, which only adds checks.
if {$mode eq "shift"} {
  suppress_msg 1521
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICGx*" *]
  set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
  puts "$label: SE held at 0 on [llength $clock_gates] clock gates"
}

# The final netlists have their clock trees, so the SDC's port budgets count
# from the mean clock arrival and every clock is propagated. A placed netlist
# has no tree, so its trial keeps the clocks ideal.
# The port budgets count from the register nearest the mean clock arrival.
# Sign-off of the top takes that mean over the top's own registers, since
# the tiles and SRAMs are macros there, while this session would also count
# the tiles' 27,000 registers and pick another reference, about 40 ps away
# on the corr_ready paths. The tiles' and SRAMs' clock inputs are therefore disabled while the SDC is
# read, and the chosen registers must be the ones in sign-off's own SDC.
if {!$trial} {
  set macro_clock_pins {}
  foreach tile $tiles {
    foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical] && [string match $tile/* [get_full_name $pin]]} {
        lappend macro_clock_pins $pin
      }
    }
  }
  set tile_roots [llength $macro_clock_pins]
  set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128 || ref_name == fakeregfile_64x64" *]
  set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name == clk || lib_pin_name == rclk || lib_pin_name == wclk"]
  lappend macro_clock_pins {*}$sram_clocks

  # Eight banks of one clock and two snapshot macros of two
  if {$tile_roots < [llength $tiles] || [llength $srams] != 10 || [llength $sram_clocks] != 12} {
    error "$label: found $tile_roots tile clock roots, [llength $srams] SRAMs and [llength $sram_clocks] SRAM clock pins"
  }
  set_disable_timing $macro_clock_pins
  set clock_tree_built 1
}

read_sdc $project/constraints/pfp_top/$mode.sdc

if {!$trial} {
  unset_disable_timing $macro_clock_pins
  set_propagated_clock [all_clocks]

  set effective [input_file FLAT_TOP_EFFECTIVE_SDC]
  set channel [open $effective]
  set signed {}
  while {[gets $channel line] >= 0} {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      dict set signed $clock $pin 1
    }
  }
  close $channel

  set chosen {}
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    dict set chosen $clock $pin 1
  }

  if {![dict size $signed]} {
    lappend failures "no reference register found in $effective"
  }
  # The tiles' clock pins load the top's tree with their own wires here and
  # with the view's pin capacitance at sign-off, so two registers a fraction
  # of a picosecond apart can trade places as the nearest to the mean. A
  # register other than sign-off's is accepted within 1 ps of it.
  proc rise_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "$::label: no pin $name" }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict size $found] != 1 || [dict size [lindex $found 1]] != 1} {
      error "$::label: $name has arrivals {$found}, not one clock at one corner"
    }
    return [expr {[lindex $found 1 1] * 1e12}]
  }

  sta::worst_slack_cmd max

  foreach clock [lsort [dict keys $signed]] {
    set theirs [lsort [dict keys [dict get $signed $clock]]]
    set ours [expr {[dict exists $chosen $clock] ? [lsort [dict keys [dict get $chosen $clock]]] : {}}]
    if {$theirs eq $ours} {
      puts "$label: port budgets of $clock count from [join $ours], as in sign-off"
      continue
    }
    if {[llength $theirs] != 1 || [llength $ours] != 1} {
      lappend failures "port budgets of $clock count from {$ours}, sign-off's from {$theirs}"
      continue
    }

    set gap [expr {[rise_arrival [lindex $ours 0]] - [rise_arrival [lindex $theirs 0]]}]
    set text [format "port budgets of %s count from %s, %.2f ps from sign-off's %s" $clock [lindex $ours 0] $gap [lindex $theirs 0]]
    if {abs($gap) > 1.0} {
      lappend failures $text
    } else {
      puts "$label: $text"
    }
  }
}

if {$trial} {
  puts "$label: TRIAL on placed netlists with ideal clocks and [expr {$parasitics ? "placement-estimated parasitics" : "no parasitics"}]"
}

# ANNOTATION
# A driver without parasitics is allowed only where its net has no load.
if {$parasitics} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set section ""
  set counts {}
  set unannotated {}
  set partial {}
  set partial_loads 0

  foreach line [split [string trimright $text] "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> pin]} {
      lappend unannotated $pin
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
      lappend partial $pin
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      incr partial_loads
    } else {
      error "$label: unexpected line in the annotation report: $line"
    }
  }

  if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $unannotated]
      || [dict get $counts partial] != [llength $partial]} {
    error "$label: the annotation report does not add up"
  }

  set loaded {}
  foreach name $unannotated {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "$label: unannotated driver $name not found" }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { incr loads }
      }
      $edges finish
    }
    if {$loads} { lappend loaded $name }
  }

  set idle [expr {[llength $unannotated] - [llength $loaded]}]
  puts "$label: parasitics from $top_spef and $tile_spef, [llength $loaded] loaded drivers unannotated, [llength $partial] partially, $idle drivers without a load"
  if {[llength $loaded]} {
    lappend failures "[llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
  }
  if {[llength $partial]} {
    lappend failures "[llength $partial] drivers lack parasitics to $partial_loads loads, first [lindex $partial 0]"
  }
} elseif {$trial} {
  puts "$label: no parasitics read"
}

# UNCONSTRAINED ENDPOINTS
# check_setup also lists an endpoint whose only check is a set_max_delay
# from a port without an input delay, such as the tile chains' head flops in
# func. Such an endpoint is bounded when the timer finds a path to it with a
# finite slack, and unconstrained otherwise.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
puts $text
set section ""
set counts {}
set listed {}

foreach line [split [string trim $text] "\n"] {
  if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count what]} {
    set section $what
    dict set counts $what $count
  } elseif {$section ne "" && [regexp {^  (\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } elseif {$line ne ""} {
    lappend failures "check_setup line not understood: $line"
  }
}

dict for {what count} $counts {
  set names [expr {[dict exists $listed $what] ? [dict get $listed $what] : {}}]

  if {[llength $names] != $count} {
    lappend failures "check_setup counts $count $what but lists [llength $names]"
  } elseif {$what ni {"unconstrained endpoint" "unconstrained endpoints"}} {
    lappend failures "$count $what"
  } else {
    set free {}
    set bounded 0
    set worst ""

    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} { error "$label: endpoint $name from check_setup not found" }
      set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]

      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        incr bounded
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      } else {
        lappend free $name
      }
    }

    if {$bounded} {
      puts [format "%s: %d endpoints that check_setup lists are bounded by a maximum delay, worst slack %.2f ps" $label $bounded $worst]
    }
    if {[llength $free]} {
      lappend failures "[llength $free] unconstrained endpoints, first [lindex $free 0]"
    }
  }
}

# WORST PATHS
# Setup includes recovery, clock gating and max delay checks, hold the
# matching minimum checks. A path crosses the tile boundary when it passes a
# tile pin, so it starts or ends in a tile and the other end is outside it.
proc worst_path {check scope} {
  set side [dict get {setup max hold min} $check]
  set through [expr {$scope eq "crossing" ? [list -through $::tile_ports] : {}}]
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$through]

  if {![llength $ends]} {
    lappend ::failures "no $check path found ($scope)"
    puts "$::label: $check $scope: no path"
    return
  }

  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  puts [format "%s: %-5s %-8s %9.2f ps  %s -> %s" $::label $check $scope $slack [get_full_name $start] [get_full_name $end]]

  report_checks -path_delay $side -from $start -to $end {*}$through \
    -format full_clock_expanded -fields {hierarchical slew cap fanout} -digits 2

  if {$slack < 0} { lappend ::failures [format "negative %s slack (%s) of %.2f ps" $check $scope $slack] }
}

foreach check {setup hold} {
  foreach scope {overall crossing} {
    worst_path $check $scope
  }
}

# VERDICT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
  puts "$label: FAIL $failure"
}
puts "$label: $verdict[expr {$trial ? " (trial)" : ""}]"
exit [expr {$verdict eq "FAIL"}]

set limit 8.0

# Hold cells are found two ways, and the area of both sets together is
# judged. OpenROAD's repair_timing names each hold buffer hold<N> (seen in
# this installed version, RSZ-0032), inside a kept module as module/hold<N>.
# Buffers added since placement under other names, as by an ECO's
# insert_buffer, are found by timing at the fast corner: a new buffer
# counts, with the new buffers that drive it in a row, when its hold slack
# without them would fall below the flow's 10 ps margin (HOLD_SLACK_MARGIN). Buffers of the placed database
# never count, because port buffers and repair_design buffers also add
# delay to short paths.
set margin 10.0

proc pin_value {pin property} {
  set value [get_property $pin $property]

  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }

  return $value
}

if {[catch {
  # FAST CORNER
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  # The releases are the platform's. SIMPLE RVT also has a later one.
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {LVT RVT SLVT} {
      set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_${release}.lib*]

      if {[llength $files] != 1} {
        error "expected one FF library for $group $vt, found [llength $files]"
      }

      read_liberty [lindex $files 0]
    }
  }

  foreach file [split [expr {[info exists ::env(CHECK_EXTRA_LIBS)] ? $::env(CHECK_EXTRA_LIBS) : ""}]] {
    if {$file ne ""} { read_liberty $file }
  }

  # DESIGN
  set database $::env(CHECK_ODB)

  foreach file [list $database $::env(CHECK_SDC)] {
    if {![file readable $file]} {
      error "$file cannot be read"
    }
  }

  # Instances of the placed database, before the clock tree and any repair
  set reference_file $::env(CHECK_REFERENCE_ODB)

  if {![file readable $reference_file]} {
    error "$reference_file cannot be read"
  }

  set reference [odb::dbDatabase_create]
  odb::read_db $reference $reference_file
  set placed [dict create]

  foreach inst [[[$reference getChip] getBlock] getInsts] {
    dict set placed [$inst getName] 1
  }

  odb::dbDatabase_destroy $reference

  read_db $database
  read_sdc $::env(CHECK_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_propagated_clock [all_clocks]

  # Extracted parasitics where given, else estimated from placement
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    estimate_parasitics -placement
  }

  set block [ord::get_db_block]
  set design [$block getName]
  set dbu [$block getDbUnitsPerMicron]

  # STANDARD CELLS
  # Fill, decap and tap cells are left out, and the top counts its own
  # cells alone.
  set area 0.0
  set cell_area [dict create]
  set named [dict create]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]

    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }

    set name [$inst getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $size}]
    dict set cell_area $name $size

    if {[regexp {^hold[0-9]+$} [lindex [split $name /] end]]} {
      dict set named $name 1
    }
  }

  if {$area == 0.0} {
    error "database $database holds no standard cells"
  }

  # BUFFERS
  # Buffers on the clock tree (nets marked CLOCK by the tree builder) and on
  # untimed nets are left out.
  set buffers [dict create]
  set is_buffer [dict create]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]

    if {![dict exists $is_buffer $master_name]} {
      set lib_cell [get_lib_cells -quiet $master_name]
      dict set is_buffer $master_name [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
    }

    if {![dict get $is_buffer $master_name]} {
      continue
    }

    set name [$inst getName]
    set pins [dict create]
    set clock 0

    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        dict set pins [$iterm getIoType] $iterm
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
      }
    }

    if {$clock} {
      continue
    }

    set input [sta::find_pin $name/[[[dict get $pins INPUT] getMTerm] getName]]
    set output [sta::find_pin $name/[[[dict get $pins OUTPUT] getMTerm] getName]]
    set slack [pin_value $output slack_min]

    if {$slack eq ""} {
      continue
    }

    set delays {}

    foreach edge {rise fall} {
      set arrival_in [pin_value $input arrival_min_$edge]
      set arrival_out [pin_value $output arrival_min_$edge]
      if {$arrival_in ne "" && $arrival_out ne ""} {
        lappend delays [expr {$arrival_out - $arrival_in}]
      }
    }

    if {![llength $delays]} {
      error "buffer $name has hold slack but no arrival"
    }

    dict set buffers $name [list $slack [tcl::mathfunc::min {*}$delays] [[dict get $pins INPUT] getNet]]
  }

  # Hold repair builds trees of buffers as well as chains, so each buffer is
  # taken as the end of a row of named or new buffers that drive it.
  set driver [dict create]

  dict for {name figures} $buffers {
    set net [lindex $figures 2]

    if {$net eq "NULL"} {
      continue
    }

    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set driver $name [[$iterm getInst] getName]
      }
    }
  }

  set timed [dict create]

  dict for {name figures} $buffers {
    set row {}
    set delay 0.0
    set current $name

    while {[dict exists $buffers $current] && ([dict exists $named $current] || ![dict exists $placed $current])} {
      lappend row $current
      set delay [expr {$delay + [lindex [dict get $buffers $current] 1]}]
      if {![dict exists $driver $current]} break
      set current [dict get $driver $current]
    }

    if {[llength $row] && [lindex $figures 0] - $delay < $margin} {
      foreach cell $row {
        dict set timed $cell 1
      }
    }
  }

  # AREA
  set hold_area 0.0
  set hold_cells 0
  set both 0

  foreach name [lsort -unique [concat [dict keys $named] [dict keys $timed]]] {
    if {![dict exists $cell_area $name]} {
      error "hold cell $name is not a standard cell of the database"
    }
    set hold_area [expr {$hold_area + [dict get $cell_area $name]}]
    incr hold_cells
    if {[dict exists $named $name] && [dict exists $timed $name]} { incr both }
  }

  set share [expr {100.0 * $hold_area / $area}]
  set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]

  puts [format "%s hold_buffer_area %s: %d hold cells, %.1f of %.1f um2 (%.2f%%) against %.0f%%, %d named hold, %d new since placement and needed by hold at FF, %d both, %s" \
    $verdict $design $hold_cells $hold_area $area $share $limit \
    [dict size $named] [dict size $timed] $both [file tail $database]]
} message]} {
  puts "FAIL hold_buffer_area: $message"
  exit 1
}

if {$verdict ne "PASS"} {
  exit 1
}

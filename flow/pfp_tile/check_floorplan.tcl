set failures 0

proc judge {name passed detail} {
  global failures
  puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc check_tile {} {
  read_db $::env(TILE_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # UTILIZATION
  set cell_area 0.0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }

  set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
  judge utilization [expr {abs($utilization - 54.0) <= 2.0}] [format "%.2f%% of the core (54 +- 2)" $utilization]

  # ASPECT
  set aspect [expr {double([$die dy]) / [$die dx]}]
  judge aspect [expr {abs($aspect - 2.5) <= 0.1}] \
    [format "die %.3f x %.3f um, %.3f (2.5 +- 0.1)" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect]

  # PIN EDGE AND LAYERS
  set pins {}
  set misplaced {}

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue

    set bpins [$bterm getBPins]

    if {[llength $bpins] != 1} {
      lappend misplaced "[$bterm getName] has [llength $bpins] pins"
      continue
    }

    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]

    if {[$box xMax] != [$die xMax] || $layer ni {M4 M6}} {
      lappend misplaced "[$bterm getName] on $layer at x [expr {double([$box xMax]) / $dbu}]"
    }

    lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
  }

  judge pin_edge [expr {[llength $pins] > 0 && ![llength $misplaced]}] \
    "[llength $pins] signal pins, [llength $misplaced] off the east edge or off M4 and M6 [lrange $misplaced 0 4]"

  # SPINE ORDER
  # In height order the pins form runs of five, one for each frame bit in
  # turn, with every other pin in one run between bits 63 and 64. The clock
  # sits in the middle third of that run and the scan pins are together.
  set runs {}

  foreach entry [lsort -integer -index 0 $pins] {
    set name [lindex $entry 1]

    if {[regexp {^row_data\[([0-9]+)\]$} $name -> bit]} {
      set key [expr {$bit / 4}]
    } elseif {[regexp {^rdo_data\[([0-9]+)\]$} $name -> bit]} {
      set key $bit
    } else {
      set key middle
    }

    if {[llength $runs] && [lindex $runs end 0] eq $key} {
      lset runs end 1 [concat [lindex $runs end 1] [list $name]]
    } else {
      lappend runs [list $key [list $name]]
    }
  }

  set keys [lmap run $runs { lindex $run 0 }]
  set expected {}

  for {set bit 0} {$bit < 128} {incr bit} {
    if {$bit == 64} { lappend expected middle }
    lappend expected $bit
  }

  set ordered [expr {$keys eq $expected || $keys eq [lreverse $expected]}]
  set band_sizes [lsort -unique [lmap run $runs { if {[lindex $run 0] eq "middle"} continue; llength [lindex $run 1] }]]
  set middle_run [lindex [lsearch -inline -index 0 $runs middle] 1]
  set clock_index [lsearch $middle_run clk]
  set count [llength $middle_run]
  set clock_central [expr {$clock_index >= $count / 3 && $clock_index < 2 * $count / 3}]
  set scan_indices [lsearch -all $middle_run scan_*]
  set scan_together [expr {[llength $scan_indices] == 9 && [lindex $scan_indices end] - [lindex $scan_indices 0] == 8}]

  judge spine_order [expr {$ordered && $band_sizes eq "5" && $clock_central && $scan_together}] \
    "[llength $runs] runs, band sizes $band_sizes, clock at $clock_index of $count, scan pins [llength $scan_indices] together $scan_together"

  # PIN PITCH
  set heights [lsort -integer [lmap entry $pins { lindex $entry 0 }]]
  set pitch [expr {double([lindex $heights end] - [lindex $heights 0]) / ([llength $heights] - 1) / $dbu}]
  judge pin_pitch [expr {$pitch >= 0.14 && $pitch <= 0.18}] [format "%.3f um mean pitch" $pitch]

  # ROUTING LAYERS
  set config [open $::env(TILE_CONFIG)]
  set text [read $config]
  close $config
  set flow_top [expr {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> layer] ? $layer : "unset"}]
  set above {}
  set limit [[[ord::get_db] getTech] findLayer M6]

  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]

        if {$layer ne "NULL" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} {
          lappend above "[$net getName] on [$layer getName]"
        }
      }
    }
  }

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$limit getRoutingLevel]} {
          lappend above "[$bterm getName] pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }

  judge layers [expr {$flow_top eq "M6" && ![llength $above]}] \
    "flow routes up to $flow_top, [llength $above] shapes above M6 [lrange $above 0 4]"

  # SCAN FLOPS
  set plain 0
  set scan 0
  set unstitched 0

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]

    if {[string match DFFHQN* $name]} { incr plain }

    if {[string match SDFH* $name]} {
      incr scan
      if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} { incr unstitched }
    }
  }

  judge scan_swap [expr {$plain == 0 && $scan > 0 && $unstitched == 0}] \
    "$scan SDFH flops, $plain DFFHQN flops, $unstitched with SE or SI open"

  # SUPPLY PINS
  set open {}
  set supply_pins 0

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue

      incr supply_pins
      set net [$iterm getNet]

      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  judge supply [expr {$supply_pins > 0 && ![llength $open]}] \
    "$supply_pins supply pins, [llength $open] open or on the wrong net [lrange $open 0 4]"
}

if {[catch check_tile message]} {
  puts "FAIL check did not run: $message"
  exit 1
}

if {$failures} {
  puts "Floorplan check failed: $failures of 8"
  exit 1
}

puts "Floorplan check passed"

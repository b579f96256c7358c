source $::env(TOP_FLOW)/geometry.tcl
source $::env(TOP_FLOW)/pin_order.tcl

set database $::env(TOP_DATABASE)

if {![file exists $database]} {
  puts "FAIL database $database is missing"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]

# MACROS
# Every macro stands where the geometry puts it, turned as it says, locked,
# inside the die and clear of the other macros.
set geometry [top_geometry]
set places [top_macro_places $geometry]

# place_macro moves a macro by up to 0.192 um, a whole number of M4 and M6
# tracks, so that its pins land on tracks.
set tolerance 0.2
set boxes {}

foreach place $places {
  lassign $place inst x y orientation
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]]] placed_x placed_y

  if {abs($placed_x - $x) > $tolerance || abs($placed_y - $y) > $tolerance} {
    fail [format "%s at (%.3f, %.3f), the floorplan says (%.3f, %.3f)" $name $placed_x $placed_y $x $y]
  }

  if {[$inst getOrient] ne $orientation} {
    fail "$name is turned [$inst getOrient], the floorplan says $orientation"
  }

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not locked"
  }

  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name leaves the die"
  }

  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps $other"
    }
  }

  lappend boxes $name $box
}

# KEEP-OUTS
# No standard cell comes within the row halo of a macro.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }

  set cell [$inst getBBox]

  foreach {name box} $boxes {
    if {[$cell xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$cell yMax]} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] lies within the halo of $name"
      }
    }
  }
}

if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells lie within macro halos"
}

# TILE COLUMNS
# Four tiles a column, each facing the spine, with at most 10 um between
# neighbours.
lassign [dict get $geometry spine] spine_west spine_east

foreach {column orientation} {left R0 right MY} {
  set tiles {}

  foreach place $places {
    set inst [lindex $place 0]
    if {[[$inst getMaster] getName] eq "pfp_tile" && [$inst getOrient] eq $orientation} {
      lappend tiles [list [microns [[$inst getBBox] yMin]] [microns [[$inst getBBox] yMax]] $inst]
    }
  }

  if {[llength $tiles] != 4} {
    fail "the $column column holds [llength $tiles] tiles, not 4"
    continue
  }

  set tiles [lsort -real -index 0 $tiles]

  for {set index 1} {$index < 4} {incr index} {
    set below [lindex $tiles [expr {$index - 1}]]
    set above [lindex $tiles $index]
    set gap [expr {[lindex $above 0] - [lindex $below 1]}]
    set names "[[lindex $below 2] getName] and [[lindex $above 2] getName]"
    puts [format "gap %.3f um between %s" $gap $names]

    if {$gap < 0.0 || $gap > 10.0} {
      fail [format "gap of %.3f um between %s" $gap $names]
    }
  }

  foreach tile $tiles {
    set box [[lindex $tile 2] getBBox]
    if {$column eq "left" && abs([microns [$box xMax]] - $spine_west) > $tolerance} {
      fail "[[lindex $tile 2] getName] does not stand at the west edge of the spine"
    }
    if {$column eq "right" && abs([microns [$box xMin]] - $spine_east) > $tolerance} {
      fail "[[lindex $tile 2] getName] does not stand at the east edge of the spine"
    }
  }
}

# PINS
# Each port sits on its edge, in the order of the pin order, on a layer no
# higher than M7.
set top_layer [$tech findLayer M7]

dict for {edge names} [top_pin_order] {
  set previous ""

  foreach name $names {
    set bterm [$block findBTerm $name]
    set bpins [$bterm getBPins]

    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      fail "port $name is not placed once"
      continue
    }

    set shapes [[lindex $bpins 0] getBoxes]
    set layer [[lindex $shapes 0] getTechLayer]
    set box [[lindex $bpins 0] getBBox]

    if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
      fail "port $name is on [$layer getName], above M7"
    }

    switch $edge {
      north {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
        set position [$box xCenter]
        set forward 1
      }
      south {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
        set position [$box xCenter]
        set forward 1
      }
      west {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
        set position [$box yCenter]
        set forward -1
      }
    }

    if {!$on_edge} {
      fail "port $name is not on the $edge edge"
    }

    if {$previous ne "" && ($position - [lindex $previous 1]) * $forward <= 0} {
      fail "port $name is out of order after [lindex $previous 0] on the $edge edge"
    }

    set previous [list $name $position]
  }
}

# ROUTING LAYERS
# Signals end at M7. M8 and M9 carry supply straps only.
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "the flow routes up to $::env(MAX_ROUTING_LAYER), not M7"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }

  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "signal net [$net getName] has a special wire on [$layer getName]"
      }
    }
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}

  if {$net eq "NULL"} {
    fail "supply net $name is missing"
    continue
  }

  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL"} {
        dict set layers [[$sbox getTechLayer] getName] 1
      }
    }
  }

  foreach layer {M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "supply net $name has no straps on $layer"
    }
  }
}

# SUPPLIES
# Every shape of each supply net reaches its supply pins.
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name}]} {
    fail "supply net $name has shapes that reach no supply pin"
  }
}

# VERDICT
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}

puts "check_floorplan: passed"

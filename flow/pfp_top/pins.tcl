source $::env(TOP_FLOW)/geometry.tcl
source $::env(TOP_FLOW)/pin_order.tcl

# Ports of one edge in order, on tracks of the layer, from a start along the
# edge in steps of whole tracks
proc place_edge {names edge layer start step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[$block getTech] findLayer $layer]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set die [$block getDieArea]
  set grid [$block findTrackGrid $tech_layer]

  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }

  set origin [expr {double($origin) / $dbu}]
  set pitch [expr {double($pitch) / $dbu}]
  set step [expr {max(1, int($step / $pitch)) * $pitch}]
  set position [expr {$origin + round(($start - $origin) / $pitch) * $pitch}]

  foreach name $names {
    switch $edge {
      north {
        place_pin -pin_name $name -layer $layer -location [list $position [expr {[$die yMax] / $dbu}]] \
          -pin_size [list $width 0.5] -force_to_die_boundary
        set position [expr {$position + $step}]
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $position [expr {[$die yMin] / $dbu}]] \
          -pin_size [list $width 0.5] -force_to_die_boundary
        set position [expr {$position + $step}]
      }
      west {
        place_pin -pin_name $name -layer $layer -location [list [expr {[$die xMin] / $dbu}] $position] \
          -pin_size [list 0.5 $width] -force_to_die_boundary
        set position [expr {$position - $step}]
      }
    }
  }
}

set geometry [top_geometry]
set order [top_pin_order]
lassign [dict get $geometry die] x0 y0 x1 y1
lassign [dict get $geometry spine] spine_west spine_east
lassign [dict get $geometry head] head_south head_north

# NORTH
# The wide interfaces fill the edge at an even pitch, between the side margins.
set north [dict get $order north]
set span [expr {$x1 - $x0 - 2.0 * $::env(TOP_SIDE_MARGIN)}]
set step [expr {$span / ([llength $north] - 1)}]
set start [expr {($x0 + $x1) / 2.0 - $step * ([llength $north] - 1) / 2.0}]
place_edge $north north M5 $start $step

# WEST
# The register port runs down the edge from the north end of the head, six
# M6 tracks apart.
place_edge [dict get $order west] west M6 [expr {$head_north - 2.0}] 0.384

# SOUTH
# The test pins are centred below the spine, six M5 tracks apart.
set south [dict get $order south]
set step 0.288
set start [expr {($spine_west + $spine_east) / 2.0 - $step * ([llength $south] - 1) / 2.0}]
place_edge $south south M5 $start $step

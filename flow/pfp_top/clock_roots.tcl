# CLOCK MUXES
# Each clock mux is fixed in the first free sites beside the pin of its
# functional clock, so that its output is the root of the tree. Left to the
# placer, the muxes went to the middle of their loads, and the pin's long
# net was buffered as data with 230 ps of delay before the tree began.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set roots {u_clock_mux_core clk_core u_clock_mux_rd clk_rd u_clock_mux_reg clk_reg
  u_clock_mux_pair0 clk_core u_clock_mux_pair1 clk_core u_clock_mux_pair2 clk_core u_clock_mux_pair3 clk_core}

# Occupied spans of each row, from the taps and any cell already fixed
set rows [$block getRows]
set taken {}

foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }

  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_spot {x y width} {
  upvar rows rows taken taken
  set best ""
  set best_distance 1e18

  foreach row $rows {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_y [$box yMin]
    set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    set start [expr {[$box xMin] + (max($x, [$box xMin]) - [$box xMin]) / $site_width * $site_width}]

    # Walk both ways from the nearest site until the cell fits
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }

        set clear 1
        foreach span $spans {
          if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
            set clear 0
            break
          }
        }

        if {$clear} {
          set distance [expr {abs($candidate - $x) + abs($row_y - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $candidate $row_y [$row getOrient]]
          }
          break
        }
      }

      if {$best ne "" && abs($row_y - $y) + $step * $site_width > $best_distance} {
        break
      }
    }
  }

  return $best
}

foreach {module port} $roots {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "$module/*"]

  if {![llength $cells]} {
    utl::error FLW 951 "No cells in $module."
  }

  foreach name $cells {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set spot [free_spot $x $y $width]

    if {$spot eq ""} {
      utl::error FLW 952 "No free site near $port for $name."
    }

    lassign $spot spot_x spot_y orient
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
    dict lappend taken $spot_y [list $spot_x [expr {$spot_x + $width}]]
    puts [format "%s fixed at (%.3f, %.3f) beside %s" $name [expr {double($spot_x) / $dbu}] [expr {double($spot_y) / $dbu}] $port]
  }
}

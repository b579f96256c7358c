# SPINE ORDER
# Frame bit b is a band of five pins, row_data[4b] to row_data[4b+3] and
# rdo_data[b], with bit 0 at the south. Control, clock and scan pins sit
# between bits 63 and 64, with the clock in the middle of the control pins.
set block [ord::get_db_block]
set clock_ports [lmap port [all_inputs] { if {$port in [all_inputs -no_clocks]} continue; get_name $port }]
set bands {}
set control {}
set scan {}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue

  set name [$bterm getName]

  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }

  if {$bus eq "row_data"} {
    lappend bands [list [expr {$bit / 4}] [expr {$bit % 4}] $name]
  } elseif {$bus eq "rdo_data"} {
    lappend bands [list $bit 4 $name]
  } elseif {[string match scan_* $bus]} {
    lappend scan [list $bus $bit $name]
  } elseif {$name ni $clock_ports} {
    lappend control [list $bus $bit $name]
  }
}

set bands [lsort -integer -index 0 [lsort -integer -index 1 $bands]]
set control [lmap entry [lsort -index 0 [lsort -integer -index 1 $control]] { lindex $entry 2 }]
set scan [lmap entry [lsort -index 0 [lsort -integer -index 1 $scan]] { lindex $entry 2 }]
set half [expr {[llength $control] / 2}]
set middle [expr {([lindex $bands end 0] + 1) / 2}]

set order {}

foreach entry $bands {
  if {[lindex $entry 0] == $middle && [lindex $entry 1] == 0} {
    lappend order {*}[lrange $control 0 [expr {$half - 1}]] {*}$clock_ports
    lappend order {*}[lrange $control $half end] {*}$scan
  }

  lappend order [lindex $entry 2]
}

# TRACKS
# Pins alternate between M4 and M6 and take the nearest free track. A pin
# keeps two tracks from its neighbour on the same layer, and M6 pins keep
# clear of the M6 supply straps.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tracks {}
set used {}

foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  dict set tracks $layer_name [[$block findTrackGrid $layer] getGridY]
  dict set used $layer_name {}
  dict set width $layer_name [expr {double([$layer getWidth]) / $dbu}]
}

set m6 [$tech findLayer M6]
set clearance [expr {[$m6 getWidth] / 2 + 2 * [$m6 getSpacing]}]
set straps {}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6} {
        lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}

proc free_track {layer_name target window} {
  upvar tracks tracks used used straps straps
  set best ""

  set index 0
  foreach y [dict get $tracks $layer_name] {
    set distance [expr {abs($y - $target)}]

    if {$distance <= $window && ($best eq "" || $distance < [lindex $best 0])} {
      set taken 0

      foreach other [dict get $used $layer_name] {
        if {abs($other - $index) < 2} { set taken 1 }
      }

      if {$layer_name eq "M6"} {
        foreach strap $straps {
          if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} { set taken 1 }
        }
      }

      if {!$taken} { set best [list $distance $index $y] }
    }

    incr index
  }

  return $best
}

# PLACEMENT
set count [llength $order]
set pitch [expr {double([$core dy]) / $count}]
set depth 0.24
set east [expr {double([$die xMax]) / $dbu}]

for {set k 0} {$k < $count} {incr k} {
  set target [expr {[$core yMin] + ($k + 0.5) * $pitch}]
  set layers [expr {$k % 2 ? {M6 M4} : {M4 M6}}]
  set found ""

  foreach layer_name $layers {
    set found [free_track $layer_name $target [expr {$pitch / 2}]]
    if {$found ne ""} break
  }

  if {$found eq ""} {
    utl::error FLW 921 "No free track for pin [lindex $order $k]."
  }

  lassign $found distance index y
  dict lappend used $layer_name $index

  place_pin -pin_name [lindex $order $k] -layer $layer_name \
    -location [list $east [expr {double($y) / $dbu}]] \
    -pin_size [list $depth [dict get $width $layer_name]] -force_to_die_boundary
}

puts [format "Placed %d pins on the east edge at %.3f um" $count [expr {$pitch / $dbu}]]

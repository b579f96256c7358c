# Middle of a pin or port, in database units
proc load_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bounding box of the loads as {x_min y_min x_max y_max}
proc load_box {loads} {
  set xs {}
  set ys {}

  foreach term $loads {
    lassign [load_center $term] x y
    lappend xs $x
    lappend ys $y
  }

  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Middle of the loads' box, where their buffer goes
proc load_middle {loads} {
  lassign [load_box $loads] x_min y_min x_max y_max
  return [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
}

# Loads are swept along the longer axis of their box. Each group starts at
# the first load left and takes every later load that keeps it within
# max_loads and within reach (Manhattan, database units) of the middle of
# its box.
proc group_loads {loads reach max_loads} {
  lassign [load_box $loads] x_min y_min x_max y_max
  set axis [expr {$y_max - $y_min >= $x_max - $x_min ? 1 : 0}]

  set remaining {}
  foreach term $loads {
    lassign [load_center $term] x y
    lappend remaining [list [expr {$axis ? $y : $x}] $x $y $term]
  }
  set remaining [lsort -integer -index 0 $remaining]

  set groups {}

  while {[llength $remaining]} {
    lassign [lindex $remaining 0] start group_x_min group_y_min term
    set group_x_max $group_x_min
    set group_y_max $group_y_min
    set group [list $term]
    set left {}
    set index 1

    foreach entry [lrange $remaining 1 end] {
      lassign $entry key x y term
      if {[llength $group] >= $max_loads || $key - $start > 2 * $reach} {
        break
      }

      set wide_x [expr {max($group_x_max, $x) - min($group_x_min, $x)}]
      set wide_y [expr {max($group_y_max, $y) - min($group_y_min, $y)}]
      if {($wide_x + $wide_y) / 2.0 <= $reach} {
        lappend group $term
        set group_x_min [expr {min($group_x_min, $x)}]
        set group_x_max [expr {max($group_x_max, $x)}]
        set group_y_min [expr {min($group_y_min, $y)}]
        set group_y_max [expr {max($group_y_max, $y)}]
      } else {
        lappend left $entry
      }
      incr index
    }

    lappend groups $group
    set remaining [concat $left [lrange $remaining $index end]]
  }

  return $groups
}

# A buffer placed at (x, y) takes the loads over from net. Its output net
# is named net_name. The buffer is made in the database directly, since
# insert_buffer crashes on a load inside a module.
proc buffer_loads {net loads master name net_name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $net_name]

  foreach term $loads {
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $output
  }

  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output

  # The written netlist names a port's net after the port, so a port that
  # moves to the buffer's output takes its name along. Left on the driver's
  # net, the name would join the buffer's input to its output.
  foreach port [$output getBTerms] {
    if {[$net getName] eq [$port getName]} {
      $net rename ${net_name}_source
    }
    $output rename [$port getName]
  }

  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

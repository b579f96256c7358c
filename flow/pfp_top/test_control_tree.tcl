source $::env(TOP_FLOW)/geometry.tcl
source $::env(TOP_FLOW)/load_groups.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [top_geometry]
lassign [dict get $geometry spine] spine_west spine_east
set spine_x [expr {round(($spine_west + $spine_east) / 2.0 * $dbu)}]

# No tree buffer drives a load more than 40 um away. Over a longer column
# of SE pins the wire alone takes the slew past the limit, whatever the
# buffer.
set ::tree_reach [expr {40 * $dbu}]
set max_loads 32
set max_buffers 8
set ::tree_buffers {}

proc tree_master {count} {
  if {$count <= 8} {
    return BUFx4_ASAP7_75t_L
  } elseif {$count <= 20} {
    return BUFx8_ASAP7_75t_L
  }
  return BUFx12f_ASAP7_75t_L
}

proc tree_buffer {net loads master x y} {
  set index [incr ::tree_count($::tree_name)]
  set buffer [buffer_loads $net $loads [[ord::get_db] findMaster $master] \
    ${::tree_name}_tree_$index ${::tree_name}_tree_net_$index $x $y]
  lappend ::tree_buffers $buffer
  return $buffer
}

# Pins that a net reaches through buffers, with the buffers passed
proc buffered_loads {net} {
  set loads {}
  set buffers {}

  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }

    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lassign [buffered_loads [[$inst findITerm Y] getNet]] inner_loads inner_buffers
      lappend loads {*}$inner_loads
      lappend buffers $inst {*}$inner_buffers
    } else {
      lappend loads $iterm
    }
  }

  return [list $loads $buffers]
}

# Branch of a load: its tap, its bank pair, its tile pair or the north band
proc load_branch {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]

  if {[regexp {^u_tap(\d+)/} $name -> tap]} {
    return tap$tap
  }
  if {[regexp {^u_head\.gen_slot\\?\[(\d+)\\?\]} $name -> pair]} {
    return bank_pair$pair
  }
  if {[[$inst getMaster] getName] eq "pfp_tile" && [regexp {u_tile(\d+)$} $name -> tile]} {
    return tile_pair[expr {$tile / 2}]
  }
  return north
}

# Repeaters every reach on the way from a net to a load
proc repeat_to {net term x y} {
  lassign [load_center $term] load_x load_y
  set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
  set segments [expr {max(1, int(ceil(double($distance) / $::tree_reach)))}]

  for {set step $segments} {$step > 1} {incr step -1} {
    set fraction [expr {($step - 1.0) / $segments}]
    set repeater [tree_buffer $net [list $term] BUFx8_ASAP7_75t_L \
      [expr {round($x + ($load_x - $x) * $fraction)}] [expr {round($y + ($load_y - $y) * $fraction)}]]
    set term [$repeater findITerm A]
  }

  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

foreach port {scan_en test_mode} {
  set ::tree_name $port
  set ::tree_count($port) 0
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 971 "Port $port is missing."
  }
  set net [$bterm getNet]

  # FORMER BUFFERS
  # Port buffering and timing-driven placement leave buffers of their own
  # on the net. They go, and their loads hang on the port's net.
  lassign [buffered_loads $net] loads buffers

  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbNet_destroy $output
    }
  }

  if {![llength $loads]} {
    utl::error FLW 972 "Port $port reaches no load."
  }

  set branches {}
  foreach iterm $loads {
    dict lappend branches [load_branch $iterm] $iterm
  }

  # BRANCHES
  # Each branch is grouped and buffered level by level until one buffer
  # drives it, or until its buffers lie too far apart to share one, in which
  # case each of them is a root of its own on the trunk.
  set roots {}

  # Above the pins the loads are BUFx12f inputs, each about twice an SE
  # pin's capacitance, so these groups hold at most eight and always get a
  # BUFx12f.
  dict for {branch nodes} $branches {
    set level 0

    while {[llength $nodes] > 1} {
      set limit [expr {$level ? $max_buffers : $max_loads}]
      set groups [group_loads $nodes $::tree_reach $limit]
      if {[llength $groups] == [llength $nodes]} {
        break
      }

      set nodes {}
      foreach group $groups {
        if {[llength $group] == 1} {
          lappend nodes [lindex $group 0]
          continue
        }
        set master [expr {$level ? "BUFx12f_ASAP7_75t_L" : [tree_master [llength $group]]}]
        set buffer [tree_buffer $net $group $master {*}[load_middle $group]]
        lappend nodes [$buffer findITerm A]
      }
      incr level
    }

    puts [format "%s tree: branch %s with %d roots" $port $branch [llength $nodes]]
    lappend roots {*}$nodes
  }

  # TRUNK
  # The trunk runs along the middle of the spine from the port's end of the
  # die, with a buffer every reach. Each root hangs on the nearest trunk
  # buffer, over repeaters when it lies farther than reach.
  set core [$block getCoreArea]
  lassign [load_center $bterm] port_x port_y
  set port_y [expr {min(max($port_y, [$core yMin]), [$core yMax])}]
  set stops {}

  foreach root $roots {
    lassign [load_center $root] x y
    dict lappend stops [expr {round(double($y - $port_y) / $::tree_reach)}] $root
  }

  set indices [lsort -integer [dict keys $stops]]
  set lowest [expr {min(0, [lindex $indices 0])}]
  set highest [expr {max(0, [lindex $indices end])}]
  set trunk_nets {}
  set trunk_next {}

  # Each trunk buffer is made before its driver, from the ends towards the
  # port, so that every buffer takes over its loads from the port's net.
  foreach direction {1 -1} {
    set next {}
    set last [expr {$direction > 0 ? $highest : $lowest}]

    for {set index $last} {$index * $direction > 0} {incr index [expr {-$direction}]} {
      set stop_y [expr {$port_y + $index * $::tree_reach}]
      set buffer [tree_buffer $net $next BUFx12f_ASAP7_75t_L $spine_x $stop_y]
      dict set trunk_nets $index [[$buffer findITerm Y] getNet]
      set next [list [$buffer findITerm A]]
    }

    dict set trunk_next $direction $next
  }

  set origin [tree_buffer $net [concat [dict get $trunk_next 1] [dict get $trunk_next -1]] \
    BUFx12f_ASAP7_75t_L $spine_x $port_y]
  dict set trunk_nets 0 [[$origin findITerm Y] getNet]

  dict for {index members} $stops {
    set stop_y [expr {$port_y + $index * $::tree_reach}]
    foreach root $members {
      repeat_to [dict get $trunk_nets $index] $root $spine_x $stop_y
    }
  }

  # The port drives the trunk's first buffer alone.
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $origin} {
      utl::error FLW 973 "[[$iterm getInst] getName] was left on port $port."
    }
  }

  puts [format "%s tree: %d loads, %d buffers, %d roots, trunk from %.1f to %.1f um" $port [llength $loads] \
    $::tree_count($port) [llength $roots] [expr {($port_y + $lowest * $::tree_reach) / double($dbu)}] \
    [expr {($port_y + $highest * $::tree_reach) / double($dbu)}]]
}

# Repair may add buffers to a tree net but never removes or resizes a tree
# buffer. The nets stay free, since the database refuses every connection
# to a dont_touch net, antenna diodes and the ECO's buffers among them. The
# buffers' supply pins are connected first, because the later global
# connections pass over a dont_touch cell.
global_connect

foreach buffer $::tree_buffers {
  foreach supply {VDD VSS} {
    if {[[$buffer findITerm $supply] getNet] eq "NULL"} {
      utl::error FLW 974 "Supply pin $supply of tree buffer [$buffer getName] is not connected."
    }
  }
  $buffer setDoNotTouch 1
}

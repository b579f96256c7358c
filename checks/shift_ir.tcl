# Each level's share of the specification's 3% at 1.25 times the load, as
# measured at 1.0 times
set shares [dict create pfp_tile 0.4 pfp_top 2.0]
set macro_mw [dict create fakeram_256x128 3.5 fakeregfile_64x64 0.8]

# The tool propagates activity by transition density, which adds up the
# input toggles of every XOR, so the parity trees reached 39 toggles a
# cycle. Without glitches, as sign-off counts power, random data toggles a
# net at most once in two cycles, so every propagated output is capped
# there. Every change of activity starts the propagation again, so the pins
# are collected before any is set.
proc cap_propagated {clock} {
  set cap [expr {0.5 / ([get_property $clock period] * 1e-12)}]
  set capped {}

  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    lassign [get_property $pin activity] density duty origin

    if {$origin eq "propagated" && $density > $cap} {
      lappend capped $pin $duty
    }
  }

  foreach {pin duty} $capped {
    set_power_activity -pins $pin -activity 0.5 -duty $duty -clock $clock
  }
}

# Power of the standard cells in watts. The totals come first and the
# macros' own Liberty power fifth, which set_pdnsim_inst_power replaces.
proc cell_power {} {
  set power [sta::design_power [sta::cmd_scene]]
  return [expr {[lindex $power 3] - [lindex $power 19]}]
}

# Sets each net's activity from the VCD on its drivers, and returns the
# number of nets so set that have a cell driving them and the number of
# VCD signals that name no net of the database
proc apply_activities {block activities clock} {
  set annotated 0
  set unmatched 0

  dict for {name figures} $activities {
    set net [$block findNet $name]

    # The clock tree names some nets after a hierarchical pin, and the
    # database escapes the divider in them.
    if {$net eq "NULL"} {
      set net [$block findNet [string map {/ \\/} $name]]
    }

    if {$net eq "NULL"} {
      incr unmatched
      continue
    }

    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }

    set pins {}
    set cells 0

    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set cells 1
      }
    }

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend pins [sta::find_pin [$bterm getName]]
      }
    }

    if {[llength $pins]} {
      lassign $figures activity duty
      set_power_activity -pins $pins -activity $activity -duty $duty -clock $clock
      incr annotated $cells
    }
  }

  return [list $annotated $unmatched]
}

if {[catch {
  # TYPICAL CORNER
  # Sign-off judges the drop at the typical corner, TT at 0.70 V, and so does
  # this check.
  set supply 0.70
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {LVT RVT SLVT} {
      set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}.lib*]

      if {[llength $files] != 1} {
        error "expected one TT library for $group $vt, found [llength $files]"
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

  read_db $database
  read_sdc $::env(CHECK_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Extracted parasitics where given, else estimated from placement
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    estimate_parasitics -placement
  }

  set block [ord::get_db_block]
  set design [$block getName]
  set dbu [$block getDbUnitsPerMicron]

  if {![dict exists $shares $design]} {
    error "no drop share for design $design"
  }

  set share [dict get $shares $design]

  # The platform gives M8 and M9 no resistance. Sign-off takes 0.01 for both,
  # as the top's grid estimate does.
  set_layer_rc -layer M8 -resistance 1.0e-02
  set_layer_rc -layer M9 -resistance 1.0e-02

  # SHIFT CLOCKS
  # Every shift clock runs at 100 MHz. Their phases do not change a static
  # drop, which follows the mean current.
  set clocks [all_clocks]

  if {![llength $clocks]} {
    error "the SDC defines no clock"
  }

  foreach clock $clocks {
    if {abs([get_property $clock period] - 10000.0) > 1.0} {
      error "clock [get_name $clock] runs at [get_property $clock period] ps, not the 10 ns shift period"
    }
  }

  set shift_clock [lindex $clocks 0]

  # HELD INPUTS
  # scan_en and test_mode stay high through shift. The tile's tile_id is tied
  # at the top, and the tester holds the top's functional inputs. The
  # tile's other inputs come from top flops, which shift as well.
  set held {}
  set toggling {}

  foreach port [all_inputs -no_clocks] {
    set name [get_name $port]

    if {[regexp {^(scan_en|test_mode)$} $name]} {
      set_power_activity -input_ports $port -activity 0 -duty 1
    } elseif {[regexp {^scan_in} $name] || ($design eq "pfp_tile" && ![regexp {^tile_id} $name])} {
      lappend toggling $port
    } else {
      lappend held $port
    }
  }

  if {[llength $held]} {
    set_power_activity -input_ports $held -activity 0 -duty 0.5
  }

  if {[llength $toggling]} {
    set_power_activity -input_ports $toggling -activity 0.5 -duty 0.5 -clock $shift_clock
  }

  # ACTIVITY
  # With the shift simulation's VCD, each net toggles as it did there. The
  # simulation dumps nets, which read_vcd matches to ports alone, so the
  # file is read here and each net's toggles go to its driver. Several
  # scopes can be given for the tile, one for each instance in a top-level
  # simulation, and the tile is judged at the one that draws the most.
  set period [get_property $shift_clock period]
  set power_file $::env(CHECK_TILE_POWER)
  set scope_power [dict create]

  if {[info exists ::env(SHIFT_VCD)] && $::env(SHIFT_VCD) ne ""} {
    set vcd $::env(SHIFT_VCD)
    set scopes $::env(SHIFT_VCD_SCOPES)

    if {![file readable $vcd]} {
      error "$vcd cannot be read"
    }

    if {![llength $scopes] || ($design eq "pfp_top" && [llength $scopes] != 1)} {
      error "SHIFT_VCD_SCOPES names no scope, or more than one for the top"
    }

    # VCD HEADER
    set input [open $vcd]
    set path {}
    set unit ""

    while {[gets $input line] >= 0} {
      set line [string trim $line]

      if {[string match {$timescale*} $line]} {
        while {![string match {*$end*} $line] && [gets $input more] >= 0} {
          append line " " [string trim $more]
        }
        if {![regexp {\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end} $line -> number suffix]} {
          error "cannot read the time scale '$line' of $vcd"
        }
        set unit [expr {$number * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $suffix]}]
      } elseif {[regexp {^\$scope\s+\S+\s+(\S+)} $line -> name]} {
        lappend path $name
      } elseif {[string match {$upscope*} $line]} {
        set path [lrange $path 0 end-1]
      } elseif {[regexp {^\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(-?\d+)(?::(-?\d+))?\])?\s+\$end} $line -> width id name msb lsb]} {
        set here [join $path .]

        # An escaped Verilog name keeps its brackets escaped in the database.
        if {[string index $name 0] eq "\\"} {
          set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
        }

        foreach scope $scopes {
          if {$here eq $scope} {
            set prefix ""
          } elseif {[string match $scope.* $here]} {
            set below [string range $here [string length $scope.] end]
            set instance [$block findInst [lindex [split $below .] 0]]

            # A hardened block's nets are its own, and its own run counts them.
            if {$instance ne "NULL" && [[$instance getMaster] isBlock]} {
              continue
            }

            set prefix [string map {. /} $below]/
          } else {
            continue
          }

          if {$lsb eq ""} { set lsb $msb }
          lappend wanted($id) [list $scope $prefix$name $width $msb $lsb]
          set value($id) [string repeat x $width]
          set since($id) 0
          set toggles($id) [lrepeat $width 0]
          set high($id) [lrepeat $width 0]
        }
      } elseif {[string match {$enddefinitions*} $line]} {
        break
      }
    }

    if {$unit eq "" || ![array exists wanted]} {
      close $input
      error "$vcd has no time scale or no signal in the scopes $scopes"
    }

    # VALUE CHANGES
    # Only changes between 0 and 1 count, up to the first $dumpoff.
    set start ""
    set now 0

    while {[gets $input line] >= 0} {
      set first [string index $line 0]

      if {$first eq "#"} {
        set now [string range $line 1 end]
        if {$start eq ""} { set start $now }
        continue
      }

      if {$first in {0 1 x z X Z}} {
        set id [string range $line 1 end]
        set new [string tolower $first]
      } elseif {$first in {b B}} {
        lassign [split [string range $line 1 end] " "] new id
        set new [string tolower $new]
      } elseif {[string match {$dumpoff*} $line]} {
        break
      } else {
        continue
      }

      if {![info exists wanted($id)]} {
        continue
      }

      set width [string length $value($id)]

      if {[string length $new] < $width} {
        set fill [expr {[string index $new 0] in {x z} ? [string index $new 0] : "0"}]
        set new [string repeat $fill [expr {$width - [string length $new]}]]$new
      }

      for {set bit 0} {$bit < $width} {incr bit} {
        set old [string index $value($id) $bit]
        set next [string index $new $bit]

        if {$old eq "1"} {
          lset high($id) $bit [expr {[lindex $high($id) $bit] + $now - $since($id)}]
        }

        if {($old eq "0" && $next eq "1") || ($old eq "1" && $next eq "0")} {
          lset toggles($id) $bit [expr {[lindex $toggles($id) $bit] + 1}]
        }
      }

      set value($id) $new
      set since($id) $now
    }

    close $input

    if {$start eq "" || $now <= $start} {
      error "$vcd holds no time window"
    }

    set window [expr {double($now - $start)}]
    set cycles [expr {$window * $unit / ($period * 1e-12)}]

    # Activity of each net in each scope, in toggles a shift cycle
    set activities [dict create]

    foreach id [array names wanted] {
      for {set bit 0} {$bit < [string length $value($id)]} {incr bit} {
        if {[string index $value($id) $bit] eq "1"} {
          lset high($id) $bit [expr {[lindex $high($id) $bit] + $now - $since($id)}]
        }
      }

      foreach entry $wanted($id) {
        lassign $entry scope name width msb lsb

        for {set bit 0} {$bit < $width} {incr bit} {
          set net $name

          if {$msb ne ""} {
            set index [expr {$msb >= $lsb ? $msb - $bit : $msb + $bit}]
            set net "$name\[$index\]"
          }

          if {![dict exists $activities $scope $net]} {
            dict set activities $scope $net [list [expr {[lindex $toggles($id) $bit] / $cycles}] \
              [expr {[lindex $high($id) $bit] / $window}]]
          }
        }
      }
    }

    # Nets with a driver, which the VCD must cover
    set driven 0

    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { incr driven; break }
      }
    }

    foreach scope $scopes {
      lassign [apply_activities $block [dict get $activities $scope] $shift_clock] annotated unmatched
      set coverage [expr {100.0 * $annotated / max($driven, 1)}]

      # Generated net names such as net12 recur in every netlist, so a VCD of
      # another netlist can still match many of them.
      if {$unmatched > 0.01 * [dict size [dict get $activities $scope]]} {
        error "$unmatched of the [dict size [dict get $activities $scope]] signals of $scope name no net of $database"
      }

      if {$coverage < 95.0} {
        error [format "the VCD gives %d of the %d driven nets in %s (%.1f%%), under 95%%" $annotated $driven $scope $coverage]
      }

      cap_propagated $shift_clock
      dict set scope_power $scope [list [cell_power] $coverage]
    }

    # The tile is judged at the scope that draws the most.
    set worst [lindex [lsort -real -decreasing -stride 2 -index {1 0} [dict get $scope_power]] 0]

    if {$worst ne [lindex $scopes end]} {
      apply_activities $block [dict get $activities $worst] $shift_clock
      cap_propagated $shift_clock
    }

    set source [format "activity of %s in %s over %.0f shift cycles, %.1f%% of driven nets" \
      $worst [file tail $vcd] $cycles [lindex [dict get $scope_power $worst] 1]]
  } else {
    # Without the VCD, each flop output toggles with a probability of one
    # half per shift cycle, which is what random patterns give. Such a
    # figure is an estimate.
    set flops [all_registers -edge_triggered]
    set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] \
      -activity 0.5 -duty 0.5 -clock $shift_clock
    cap_propagated $shift_clock
    set source "estimate from a flop toggle rate of 0.5 per shift cycle"
  }

  set cell_power [cell_power]

  # MACROS
  # A tile's shift power comes from the tile's own run of this check, which
  # writes it. The SRAMs count as the specification states.
  if {$design eq "pfp_tile"} {
    set output [open $power_file w]
    puts $output [format "pfp_tile %.6f" [expr {$cell_power * 1e3}]]

    if {[dict size $scope_power] > 1} {
      dict for {scope figures} $scope_power {
        puts $output [format "%s %.6f" [lindex [split $scope .] end] [expr {[lindex $figures 0] * 1e3}]]
      }
    }

    close $output
  } else {
    set input [open $power_file]

    while {[gets $input line] >= 0} {
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "cannot read line '$line' of $power_file"
      }
      dict set macro_mw {*}$line
    }

    close $input
    append source ", estimate with SRAMs at 3.5 and 0.8 mW and tiles at their own shift power"
  }

  set macro_power 0.0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]

    if {![[$inst getMaster] isBlock]} {
      continue
    }

    if {[dict exists $macro_mw [$inst getName]]} {
      set watts [expr {[dict get $macro_mw [$inst getName]] * 1e-3}]
    } elseif {[dict exists $macro_mw $master]} {
      set watts [expr {[dict get $macro_mw $master] * 1e-3}]
    } else {
      error "macro [$inst getName] of $master has no shift power"
    }

    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_power [expr {$macro_power + $watts}]
  }

  # BUMPS
  # The top is fed at the bump feed points that sign-off's drop check takes
  # from its bump file: 50 um checkerboard bumps, each with points every
  # 4 um along the pieces of its net's M9 straps under the 16 um pad. Each
  # point becomes a supply pin 0.1 um square, and the straps' own pins are
  # dropped. The tile is fed over its M6 supply pins, as sign-off feeds it.
  if {$design eq "pfp_top"} {
    set bump_file $::env(CHECK_BUMPS)
    set input [open $bump_file]
    set points [dict create]
    set net ""

    while {[gets $input line] >= 0} {
      set line [string trim $line]

      if {[regexp {^sources\.(\w+) = \[$} $line -> net]} {
        continue
      } elseif {$net ne "" && [regexp {^\["(\w+)", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> layer x y]} {
        dict lappend points $net [list $layer $x $y]
      } elseif {$net ne "" && $line eq "\]"} {
        set net ""
      } elseif {$line ne "" && ![string match #* $line] && $line ne {[power]}} {
        close $input
        error "cannot read line '$line' of $bump_file"
      }
    }

    close $input
    set half [expr {round(0.05 * $dbu)}]

    foreach name {VDD VSS} {
      if {![dict exists $points $name]} {
        error "$bump_file gives no feed point for $name"
      }

      set net [$block findNet $name]
      set bterm [$block findBTerm $name]

      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }

      foreach point [dict get $points $name] {
        lassign $point layer_name x y
        set layer [[$block getTech] findLayer $layer_name]
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set on_strap 0

        foreach swire [$net getSWires] {
          foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $layer &&
                $x >= [$sbox xMin] && $x <= [$sbox xMax] && $y >= [$sbox yMin] && $y <= [$sbox yMax]} {
              set on_strap 1
            }
          }
        }

        if {!$on_strap} {
          error "the $name feed point at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) on $layer_name meets no $name strap"
        }

        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        $bpin setPlacementStatus FIRM
      }
    }
  }

  # DROP
  set out $::env(CHECK_OUT)
  file mkdir $out
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set figures {}
  set passed 1

  foreach name {VDD VSS} {
    set voltages $out/$name.voltage.csv
    file delete $voltages
    analyze_power_grid -net $name -voltage_file $voltages

    set input [open $voltages]
    gets $input header
    set worst ""

    while {[gets $input line] >= 0} {
      set volts [lindex [split $line ","] end]

      if {![string is double -strict $volts]} {
        error "cannot read line '$line' of $voltages"
      }

      set drop [expr {$name eq "VDD" ? $supply - $volts : $volts}]

      if {$worst eq "" || $drop > $worst} {
        set worst $drop
      }
    }

    close $input

    if {$worst eq ""} {
      error "analyze_power_grid wrote no voltages for $name"
    }

    set percent [expr {100.0 * $worst / $supply}]
    lappend figures [format "%s %.3f%% (%.2f mV)" $name $percent [expr {$worst * 1e3}]]

    if {$percent > $share} {
      set passed 0
    }
  }

  puts [format "%s shift_ir %s: %s, against %.1f%% at 1.0 times the load (%.1f%% at 1.25 times), cells %.2f mW, macros %.2f mW, %s, %s" \
    [expr {$passed ? "PASS" : "FAIL"}] $design [join $figures ", "] $share [expr {1.25 * $share}] \
    [expr {$cell_power * 1e3}] [expr {$macro_power * 1e3}] $source [file tail $database]]
} message]} {
  puts "FAIL shift_ir: $message"
  exit 1
}

if {!$passed} {
  exit 1
}

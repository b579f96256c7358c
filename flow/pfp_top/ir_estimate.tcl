# LIBRARIES
# Power is estimated at the typical corner, where the drop is judged. The
# tile has no typical view and gets its power from its own estimate.
foreach library [concat $::env(TC_NLDM_LIB_FILES) \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib] {
  read_liberty $library
}

# DESIGN
read_db $::env(TOP_DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance. Sign-off takes 0.01 for both,
# a little above the extraction rules, and so does this estimate.
set_layer_rc -layer M8 -resistance 1.0e-02
set_layer_rc -layer M9 -resistance 1.0e-02
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply $::env(TC_VOLTAGE)

# CELL POWER
# The broadcast and the correction words carry random data, so every top
# net is given the tiles' rate of half a toggle a cycle.
set_power_activity -global -activity 0.5 -duty 0.5
set_power_activity -input -activity 0.5 -duty 0.5
report_power

# The totals come first and the macros' own Liberty power fifth. The
# macros get their figures below instead.
set power [sta::design_power [sta::cmd_scene]]
set cells [expr {[lindex $power 3] - [lindex $power 19]}]

# MACRO POWER
set source [open $::env(TILE_POWER)]
set tile_mw [string trim [read $source]]
close $source
set macro_mw [dict create pfp_tile $tile_mw fakeram_256x128 3.5 fakeregfile_64x64 0.8]
set macros 0.0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {[dict get $macro_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macros [expr {$macros + $watts}]
  }
}

puts [format "Power estimate: cells %.2f mW, macros %.2f mW (tile %.2f mW each), total %.2f mW" \
  [expr {$cells * 1e3}] [expr {$macros * 1e3}] $tile_mw [expr {($cells + $macros) * 1e3}]]

# BUMPS
# Bumps stand on a 50 um grid from (25, 25), VDD where the column and row
# numbers add up to an even number and VSS elsewhere. Each feeds its net
# through a 16 um pad, modelled as the pieces of the net's M9 straps under
# the pad. They replace the supply pins, which span the whole straps.
set pitch [expr {50 * $dbu}]
set half_pad [expr {8 * $dbu}]
set top_layer [[$block getTech] findLayer M9]
set die [$block getDieArea]

foreach name {VDD VSS} parity {0 1} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  set straps {}

  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $top_layer} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }

  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set pads 0

  for {set column 0} {[set x [expr {$pitch / 2 + $column * $pitch}]] < [$die xMax]} {incr column} {
    for {set row 0} {[set y [expr {$pitch / 2 + $row * $pitch}]] < [$die yMax]} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }

      set bpin [odb::dbBPin_create $bterm]
      set pieces 0

      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set x0 [expr {max($x0, $x - $half_pad)}]
        set y0 [expr {max($y0, $y - $half_pad)}]
        set x1 [expr {min($x1, $x + $half_pad)}]
        set y1 [expr {min($y1, $y + $half_pad)}]
        if {$x0 < $x1 && $y0 < $y1} {
          odb::dbBox_create $bpin $top_layer $x0 $y0 $x1 $y1
          incr pieces
        }
      }

      if {!$pieces} {
        error "The $name bump at ([expr {$x / $dbu}], [expr {$y / $dbu}]) meets no $name strap on M9."
      }

      $bpin setPlacementStatus FIRM
      incr pads
    }
  }

  puts "$name fed by $pads bumps"
}

# DROP
# Judged against the top's share of 2.0% of the supply. Before the clock
# tree each clock net hangs on one driver, which then carries the whole net's
# current, so the worst figures at the macros are given as well.
set share 2.0
file mkdir $::env(REPORTS_DIR)/ir_estimate
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $::env(REPORTS_DIR)/ir_estimate/summary.txt w]
puts $summary "Estimate on the placed top with estimated power, bumps modelled on M9, before the clock tree"

foreach name {VDD VSS} {
  set voltages $::env(REPORTS_DIR)/ir_estimate/$name.voltage.csv
  analyze_power_grid -net $name -voltage_file $voltages
  set source [open $voltages]
  gets $source header
  set worst [dict create]
  set over 0

  while {[gets $source line] >= 0} {
    lassign [split $line ","] inst terminal layer x y volts
    set drop [expr {$name eq "VDD" ? $supply - $volts : $volts}]
    set master [[[$block findInst $inst] getMaster] getName]
    set kind [expr {$master in {pfp_tile fakeram_256x128 fakeregfile_64x64} ? $master : "cell"}]

    if {![dict exists $worst $kind] || $drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop $inst $x $y]
    }
    if {100.0 * $drop / $supply > $share} {
      incr over
    }
  }

  close $source

  if {![dict size $worst]} {
    error "analyze_power_grid wrote no voltages for $name."
  }

  set highest [lindex [lsort -real -decreasing -index 0 [dict values $worst]] 0]
  set line [format "ESTIMATE %s worst static drop %.2f mV, %.3f%% of %.2f V, at %s (%s, %s), against the top's share of %.1f%%" \
    $name [expr {[lindex $highest 0] * 1e3}] [expr {100.0 * [lindex $highest 0] / $supply}] $supply {*}[lrange $highest 1 3] $share]
  puts $line
  puts $summary $line

  dict for {kind figures} $worst {
    set line [format "  %-18s worst %.2f mV (%.3f%%) at %s" $kind [expr {[lindex $figures 0] * 1e3}] \
      [expr {100.0 * [lindex $figures 0] / $supply}] [lindex $figures 1]]
    puts $line
    puts $summary $line
  }

  set line "  $over instance supply pins beyond the share"
  puts $line
  puts $summary $line
}

close $summary

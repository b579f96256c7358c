set limit 28.0

if {[catch {
  set database $::env(CHECK_ODB)

  if {![file readable $database]} {
    error "database $database cannot be read"
  }

  read_db $database
  set block [ord::get_db_block]
  set design [$block getName]
  set dbu [$block getDbUnitsPerMicron]

  # STANDARD CELLS
  # Fill, decap and tap cells are left out, as in sign-off's cell count. The
  # tiles and SRAMs are blocks, so the top counts its own cells alone.
  set cells 0
  set slvt_cells 0
  set area 0.0
  set slvt_area 0.0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]

    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }

    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
      error "cell [$inst getName] of [$master getName] has no ASAP7 threshold flavour"
    }

    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]

    if {$flavour eq "SL"} {
      incr slvt_cells
      set slvt_area [expr {$slvt_area + $cell_area}]
    }
  }

  if {$cells == 0} {
    error "database $database holds no standard cells"
  }

  # SHARES
  set count_share [expr {100.0 * $slvt_cells / $cells}]
  set area_share [expr {100.0 * $slvt_area / $area}]
  set verdict [expr {$count_share <= $limit ? "PASS" : "FAIL"}]

  puts [format "%s slvt_share %s: %s of %s cells SLVT, %.2f%% against %.0f%%, area %.1f of %.1f um2 (%.2f%%), %s" \
    $verdict $design $slvt_cells $cells $count_share $limit \
    $slvt_area $area $area_share [file tail $database]]
} message]} {
  puts "FAIL slvt_share: $message"
  exit 1
}

if {$verdict ne "PASS"} {
  exit 1
}

# CELL AREA WITH SCAN
# Dead logic is removed before the area is counted, as the floorplan step
# does next. The scan swap comes after the floorplan, so the core is sized
# here for the scan flops that will replace the plain ones.
eliminate_dead_logic

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]

  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set twin [$db findMaster $twin_name]

    if {$twin eq "NULL"} {
      utl::error FLW 901 "No scan twin $twin_name for [$inst getName]."
    }

    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# CORE AND DIE
# The allowance covers taps, port buffers and placement repair, less the
# synthesis buffers that timing-driven placement removes. The
# aspect ratio holds for the die, so the core width solves
# width * (aspect * (width + 2 * margin) - 2 * margin) = core area.
set allowance [expr {1.0 + $::env(TILE_AREA_ALLOWANCE) / 100.0}]
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $scan_growth) * $allowance / $utilization}]
set aspect $::env(TILE_ASPECT_RATIO)
set margin $::env(TILE_CORE_MARGIN)

set linear [expr {2.0 * $margin * ($aspect - 1.0)}]
set width [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set height [expr {$core_area / $width}]

set site "NULL"

foreach lib [$db getLibs] {
  if {$site eq "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}

if {$site eq "NULL"} {
  utl::error FLW 902 "Site $::env(PLACE_SITE) not found."
}

set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]

set die_width [expr {$width + 2.0 * $margin}]
set die_height [expr {$height + 2.0 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "Tile cells %.1f um2, scan growth %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (aspect %.3f)" \
  $cell_area $scan_growth $width $height $die_width $die_height [expr {$die_height / $die_width}]]

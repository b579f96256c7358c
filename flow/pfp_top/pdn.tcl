# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M8 and M9 carry the bump current and nothing else. The top supply pins are
# the M9 straps, which the bumps land on.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Cell rows, as in the tile
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ROW ENDS
# Rows stop 2 um short of each macro, up to 5 um past the last M5 strap of
# the regular pitch. The SRAM clock buffers and the clock trunk stand at
# such ends beside the banks' clock pins and would draw through several um
# of M1 and M2 rail. Each row end more than 1 um past a strap pair gets a
# pair of its own just inside it. A pair spans 0.312 um from the left edge
# of its VSS strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set end_offsets {}

foreach row [$block getRows] {
  set west [expr {[[$row getBBox] xMin] / double($dbu)}]
  set east [expr {[[$row getBBox] xMax] / double($dbu)}]

  # Regular pairs start 0.24 um past each multiple of 5.4 um from the core edge
  set last_pair_end [expr {$core_west + 0.552 + 5.4 * floor(($east - $core_west - 0.552 - 0.1) / 5.4)}]
  if {$east < $core_east - 0.5 && $east - $last_pair_end > 1.0} {
    dict set end_offsets [format %.3f [expr {$east - 0.55 - $core_west}]] 1
  }

  set next_pair_start [expr {$core_west + 0.24 + 5.4 * ceil(($west - $core_west - 0.24 + 0.1) / 5.4)}]
  if {$west > $core_west + 0.5 && $next_pair_start - $west > 1.0} {
    dict set end_offsets [format %.3f [expr {$west + 0.36 - $core_west}]] 1
  }
}

foreach offset [dict keys $end_offsets] {
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 150.0 -number_of_straps 1 -offset $offset
}

# M7 straps drop onto the tiles' M6 supply pins. VDD and VSS alternate
# every 5.4 um, which leaves about 90% of the M7 tracks to the spine trunk.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 and M9 straps are 1.6 um wide, a width that the platform's deck is
# known to accept with the cut pitches below. VDD and VSS alternate every
# 4 um, so a 16 um bump pad covers two straps of its own net each way.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays break V6 spacing between M6 and M7 and the wire
# checks between M8 and M9, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# Each tile's own grid ends in M6 straps, which are its supply pins.
# The halo stops the spine's M6 straps short of the tile edges. Without it
# they ended 0.1 um from the left column's pins, and the router could not
# reach those pins past the strap ends without an M6 spacing error.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells pfp_tile \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAM supply pins are M4 bars across the macro, met by the M5 straps
# of the top grid, which pass over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# A snapshot macro is 8.4 um wide, so the top grid crosses it with one M5
# strap of each net, and its drop stands out. It gets its own M5 straps
# every 1.08 um.
define_pdn_grid -name snapshot -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid snapshot -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid snapshot -layers {M4 M5}
add_pdn_connect -grid snapshot -layers {M5 M6}

# Floorplan in microns, from the macro masters and the margins in config.mk
proc top_geometry {} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]

  foreach {key name} {tile pfp_tile bank fakeram_256x128 snapshot fakeregfile_64x64} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 951 "Macro master $name is not loaded."
    }
    set width($key) [expr {double([$master getWidth]) / $dbu}]
    set height($key) [expr {double([$master getHeight]) / $dbu}]
  }

  set side $::env(TOP_SIDE_MARGIN)
  set gap $::env(TOP_TILE_GAP)
  set head_gap $::env(TOP_HEAD_GAP)
  set channel $::env(TOP_BANK_CHANNEL)
  set north $::env(TOP_NORTH_BAND)
  set south $::env(TOP_SOUTH_BAND)
  set core_margin $::env(TOP_CORE_MARGIN)

  # COLUMNS
  # A column is as wide as a tile or as a bank pair with its channel,
  # whichever is wider. Tiles and banks share the spine edge of the column.
  set column [expr {max($width(tile), 2.0 * $width(bank) + $channel)}]

  # The die width is rounded up to 0.432 um, a whole number of both the
  # 0.054 um placement sites and the 0.048 um M5 tracks. The spine takes the
  # rest.
  set die_width [expr {2.0 * ($side + $column) + $::env(TOP_SPINE_WIDTH)}]
  set die_width [expr {ceil($die_width / 0.432) * 0.432}]
  set spine [expr {$die_width - 2.0 * ($side + $column)}]
  set spine_west [expr {$side + $column}]
  set spine_east [expr {$spine_west + $spine}]

  # ROWS
  set tiles_top [expr {$south + 4.0 * $height(tile) + 3.0 * $gap}]
  set head_south [expr {$tiles_top + $head_gap}]
  set head_north [expr {$head_south + 2.0 * $height(bank) + $head_gap}]
  set die_height [expr {ceil(($head_north + $north) / 0.54) * 0.54}]

  dict set geometry die [list 0.0 0.0 $die_width $die_height]
  dict set geometry core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  dict set geometry spine [list $spine_west $spine_east]
  dict set geometry head [list $head_south $head_north]

  # TILES
  # Tile t is in pair t/2, counted from the head, and in the left column
  # when t is even. The right column is mirrored so that both face the spine.
  for {set tile 0} {$tile < 8} {incr tile} {
    set pair [expr {$tile / 2}]
    set y [expr {$south + (3 - $pair) * ($height(tile) + $gap)}]
    if {$tile % 2 == 0} {
      dict set geometry tiles $tile [list [expr {$spine_west - $width(tile)}] $y R0]
    } else {
      dict set geometry tiles $tile [list $spine_east $y MY]
    }
  }

  # TABLEAU BANKS
  # Pair j holds bank j, mirrored with its pins east, and bank j+4 with its
  # pins west, so both face the channel between them. Pairs 0 and 1 form the
  # north row, pairs 2 and 3 the south row, with the even pair on the left.
  for {set pair 0} {$pair < 4} {incr pair} {
    if {$pair < 2} {
      set y [expr {$head_north - $height(bank)}]
    } else {
      set y $head_south
    }
    if {$pair % 2 == 0} {
      set west $side
      set east [expr {$spine_west - $width(bank)}]
    } else {
      set west $spine_east
      set east [expr {$die_width - $side - $width(bank)}]
    }
    dict set geometry banks $pair [list $west $y MY]
    dict set geometry banks [expr {$pair + 4}] [list $east $y R0]
  }

  # SNAPSHOT MACROS
  # The x macro stands at the west end of the north band and the z macro at
  # the east end, each under its own data pins and facing inward.
  set y [expr {$head_north + ($die_height - $head_north - $height(snapshot)) / 2.0}]
  dict set geometry snapshots x [list $side $y MY]
  dict set geometry snapshots z [list [expr {$die_width - $side - $width(snapshot)}] $y R0]

  return $geometry
}

# Every macro instance with its place, as {instance x y orientation}
proc top_macro_places {geometry} {
  set places {}

  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]

    if {$master eq "pfp_tile"} {
      if {![regexp {u_tile(\d+)$} $name -> tile] || ![dict exists $geometry tiles $tile]} {
        utl::error FLW 952 "Tile instance $name has no place in the floorplan."
      }
      lappend places [list $inst {*}[dict get $geometry tiles $tile]]
    } elseif {$master eq "fakeram_256x128"} {
      if {![regexp {bank\\?\[(\d+)\\?\]} $name -> bank] || ![dict exists $geometry banks $bank]} {
        utl::error FLW 953 "Tableau bank $name has no place in the floorplan."
      }
      lappend places [list $inst {*}[dict get $geometry banks $bank]]
    } elseif {$master eq "fakeregfile_64x64"} {
      if {![regexp {u_bank_([xz])} $name -> plane]} {
        utl::error FLW 954 "Snapshot macro $name has no place in the floorplan."
      }
      lappend places [list $inst {*}[dict get $geometry snapshots $plane]]
    } elseif {[[$inst getMaster] isBlock]} {
      utl::error FLW 955 "Macro $name of $master has no place in the floorplan."
    }
  }

  if {[llength $places] != 18} {
    utl::error FLW 956 "Found [llength $places] macros, expected 8 tiles, 8 banks and 2 snapshot macros."
  }

  return $places
}

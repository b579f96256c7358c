# Ports of each edge in order: north and south from west to east, west from
# north to south
proc top_pin_order {} {
  set names {}

  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }

  # NORTH
  # The waveform sequencer abuts here. Corrections sit in index order, which
  # is qubit-major, with the commands and the core clock west of them. The
  # snapshot x and z words flank them above their macros.
  set north [list clk_rd rst_rd_n snap_rd_en {*}[bus_bits $names snap_addr] snap_release]
  lappend north snap_rd_valid snap_avail {*}[bus_bits $names snap_x]
  lappend north cmd_valid cmd_ready {*}[bus_bits $names cmd_data]
  lappend north clk_core rst_core_n
  lappend north corr_valid corr_ready {*}[bus_bits $names corr_data]
  lappend north {*}[bus_bits $names snap_z]

  # WEST
  set west [list clk_reg rst_reg_n reg_req reg_we reg_ack]
  lappend west {*}[bus_bits $names reg_addr] {*}[bus_bits $names reg_wdata] {*}[bus_bits $names reg_rdata]

  # SOUTH
  # The chains of each column stand on its side of the spine, the southmost
  # pair outermost, so that wires to farther pairs run nearer the middle.
  # Test controls, scan clocks and the top chains are in the middle.
  set south {}
  foreach tile {6 4 2 0} {
    lappend south {*}[chain_pins $tile]
  }
  lappend south test_mode scan_en clk_scan0 clk_scan1 clk_scan2 clk_scan3
  for {set chain 32} {$chain < 39} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  foreach tile {1 3 5 7} {
    lappend south {*}[chain_pins $tile]
  }

  set order [dict create north $north west $west south $south]
  set placed [concat $north $west $south]

  foreach name $names {
    if {[llength [lsearch -all -exact $placed $name]] != 1} {
      utl::error FLW 961 "Port $name is not in the pin order exactly once."
    }
  }

  if {[llength $placed] != [llength $names]} {
    utl::error FLW 962 "The pin order names [llength $placed] ports, the design has [llength $names]."
  }

  return $order
}

# Bits of a bus in index order
proc bus_bits {names bus} {
  set bits {}

  foreach name $names {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }

  if {![llength $bits]} {
    utl::error FLW 963 "Bus $bus has no ports."
  }

  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Scan in and out of the four chains of tile t, side by side
proc chain_pins {tile} {
  set pins {}

  for {set chain [expr {4 * $tile}]} {$chain < 4 * $tile + 4} {incr chain} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }

  return $pins
}

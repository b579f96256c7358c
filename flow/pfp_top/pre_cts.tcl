source $::env(PROJECT_FLOW)/common/pre_cts.tcl

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocked SRAMs
# far ahead of the registers. Their clock pins are taken off the nets here
# and hung on the register tree once it is built.
set ::sram_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]

  set clock_pins {fakeram_256x128 {clk} fakeregfile_64x64 {wclk rclk}}

  if {![dict exists $clock_pins $master]} {
    continue
  }

  foreach pin [dict get $clock_pins $master] {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

puts "Took [llength $::sram_clock_pins] SRAM clock pins off their nets."

# CLOCK ROOTS
# Placement buffers each clock mux's long output net as data, which put up
# to four BUFx12f and 280 ps ahead of the tree. Those buffers are removed so
# that the tree starts at the mux.
set wire_buffers {}
set mux_cells {AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL}

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_clock_mux_*/* [$inst getName]] || [[$inst getMaster] getName] ni $mux_cells} {
    continue
  }

  set net [[$inst findITerm Y] getNet]

  # Follow the chain while the net's only load is a buffer
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }

    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }

    set buffer [[lindex $loads 0] getInst]
    lappend wire_buffers [$buffer getName]
    set net [[$buffer findITerm Y] getNet]
  }
}

if {[llength $wire_buffers]} {
  puts "Removing [llength $wire_buffers] buffers ahead of the clock trees: $wire_buffers"
  remove_buffers {*}$wire_buffers
}

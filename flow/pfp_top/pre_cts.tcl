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

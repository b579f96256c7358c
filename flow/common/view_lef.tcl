source [file join [file dirname [info script]] view_check.tcl]

set design $::env(VIEW_DESIGN)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)

# MACRO
set master [[ord::get_db] findMaster $design]

if {$master eq "NULL"} {
  fail "$::env(VIEW_LEF) has no macro $design"
  verdict view_lef
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts "macro: $design, class [$master getType], $width by $height um"

if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
  fail "$design is not a block of positive size"
}

# PINS
# Signal pins must match the netlist's ports, and both supplies must have
# pins.
set pins {}
set supplies {}

foreach mterm [$master getMTerms] {
  set name [$mterm getName]

  if {![llength [$mterm getMPins]]} {
    fail "pin $name has no shape"
  }

  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }

  dict set pins $name [string tolower [$mterm getIoType]]
}

compare_ports "LEF" $pins

foreach supply {VDD VSS} {
  if {$supply ni $supplies} {
    fail "the LEF has no supply pin $supply"
  }
}

verdict view_lef

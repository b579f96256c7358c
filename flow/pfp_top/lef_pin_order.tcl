set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Consecutive bits of one bus shown as one range
proc runs {names} {
  set runs {}
  set bus ""

  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && $base eq $bus && $index == $last + 1} {
      lset runs end "$bus\[$first:$index\]"
      set last $index
      continue
    }

    set bus ""
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus first]} {
      set last $first
    }
    lappend runs $name
  }

  return [join $runs " "]
}

# LEF
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster pfp_top]

if {$master eq "NULL"} {
  puts "FAIL $::env(VIEW_LEF) has no macro pfp_top"
  exit 1
}

set width [$master getWidth]
set height [$master getHeight]
set placed {}

foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }

  set name [$mterm getName]
  set edges {}

  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] == $height} { lappend edges [list north [expr {[$box xMin] + [$box xMax]}]] }
      if {[$box yMin] == 0} { lappend edges [list south [expr {[$box xMin] + [$box xMax]}]] }
      if {[$box xMin] == 0} { lappend edges [list west [expr {-[$box yMin] - [$box yMax]}]] }
      if {[$box xMax] == $width} { lappend edges [list east [expr {[$box yMin] + [$box yMax]}]] }
    }
  }

  if {[llength [lsort -unique -index 0 $edges]] != 1} {
    fail "pin $name touches [expr {[llength $edges] ? [join [lsort -unique [lmap edge $edges {lindex $edge 0}]] { and }] : {no edge}}]"
    continue
  }

  dict lappend placed [lindex $edges 0 0] [list [lindex $edges 0 1] $name]
}

# Pins of each edge in order: north and south from west to east, west from
# north to south
set found {}

dict for {edge pins} $placed {
  dict set found $edge [lmap pin [lsort -integer -index 0 $pins] { lindex $pin 1 }]
}

set pin_names [concat {*}[dict values $found]]

# Ports that a name of the notes stands for: the port itself, the bits of a
# bus in index order, or a range such as clk_scan0 to clk_scan3
proc ports_of {name last} {
  global pin_names

  if {$last ne ""} {
    if {![regexp {^(.*?)(\d+)$} $name -> base first] || ![regexp "^[string map {. \\.} $base](\\d+)\$" $last -> final]} {
      error "The notes give a range from $name to $last that is not numbered."
    }
    set names {}
    for {set index $first} {$index <= $final} {incr index} {
      lappend names $base$index
    }
  } elseif {$name in $pin_names} {
    set names [list $name]
  } else {
    set bits {}
    foreach pin $pin_names {
      if {[regexp {^(.*)\[(\d+)\]$} $pin -> base index] && $base eq $name} {
        lappend bits [list $index $pin]
      }
    }
    set names [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
  }

  foreach port $names {
    if {$port ni $pin_names} {
      fail "the notes name $port, which has no pin on an edge of the LEF"
    }
  }

  if {![llength $names]} {
    fail "the notes name $name, which has no pin in the LEF"
  }

  return $names
}

proc names_in {text} {
  set names {}

  foreach {match name range last} [regexp -all -inline {``([^`]+)``(\s+to\s+``([^`]+)``)?} $text] {
    lappend names {*}[ports_of $name $last]
  }

  return $names
}

# NOTES
# The section Pin orders of the integration notes, subsection Top, gives the
# order. Its north edge is a numbered list of groups from west to east, and
# each of its edge sentences names its pins in order.
set source [open $::env(PIN_ORDER_DOCUMENT)]
set lines [split [read $source] "\n"]
close $source

set section ""
set subsection ""
set text {}

for {set index 0} {$index < [llength $lines] - 1} {incr index} {
  set line [lindex $lines $index]
  set under [lindex $lines [expr {$index + 1}]]

  if {$line ne "" && [regexp {^(=+|-+)$} $under] && [string length $under] >= [string length $line]} {
    if {[string index $under 0] eq "="} {
      set section $line
      set subsection ""
    } else {
      set subsection $line
    }
    incr index
    continue
  }

  if {$section eq "Pin orders" && $subsection eq "Top"} {
    lappend text $line
  }
}

if {![llength $text]} {
  puts "FAIL $::env(PIN_ORDER_DOCUMENT) has no subsection Top under Pin orders"
  exit 1
}

set groups {}
set prose {}
set item -1

foreach line $text {
  if {[regexp {^#\.\s+(.*)$} $line -> rest]} {
    lappend groups $rest
    set item [expr {[llength $groups] - 1}]
  } elseif {$item >= 0 && [regexp {^\s+(\S.*)$} $line -> rest]} {
    lset groups $item "[lindex $groups $item] $rest"
  } else {
    set item -1
    append prose " $line"
  }
}

set expected {}

if {![regexp {From west to east it holds these groups, and every bus within a group runs in index order} [regsub -all {\s+} $prose " "]]} {
  fail "the notes do not give the north groups from west to east with buses in index order"
}

dict set expected north [names_in [join $groups " "]]

foreach {edge direction} {west "from north to south" south "from west to east"} {
  if {![regexp "The $edge edge holds, $direction, (\[^.\]*)\\." [regsub -all {\s+} $prose " "] -> sentence]} {
    fail "the notes give no sentence for the $edge edge $direction"
    continue
  }
  dict set expected $edge [names_in $sentence]
}

if {$failures} {
  puts "lef_pin_order: $failures failures"
  exit 1
}

# ORDER
# North and west are held to the order of the notes. The south sentence
# lists the test pins without the order of the chain bits, so only their
# edge is checked there.
foreach edge {north west south east} {
  set pins [expr {[dict exists $found $edge] ? [dict get $found $edge] : {}}]
  set wanted [expr {[dict exists $expected $edge] ? [dict get $expected $edge] : {}}]

  if {$edge eq "south"} {
    set pins [lsort $pins]
    set wanted [lsort $wanted]
  }

  if {$pins eq $wanted} {
    puts "$edge: [llength $pins] pins, as the notes give them"
    continue
  }

  set index 0
  while {[lindex $pins $index] eq [lindex $wanted $index]} {
    incr index
  }

  fail "$edge edge differs from the notes at position $index: [lindex $pins $index] where the notes have [lindex $wanted $index]"
  puts "  LEF:   [runs $pins]"
  puts "  notes: [runs $wanted]"
}

if {$failures} {
  puts "lef_pin_order: $failures failures"
  exit 1
}

puts "lef_pin_order: passed"

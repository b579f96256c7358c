set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Runs a command and fails on any warning or error that OpenSTA prints
proc quietly {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text

  if {$status} {
    fail "$label: $result"
  } elseif {[regexp -line {^(Warning|Error).*$} $text line]} {
    fail "$label: $line"
  }
}

# Direction of each port bit of the netlist, as the netlist check wrote it
proc netlist_ports {} {
  set source [open $::env(VIEW_PORTS)]
  set ports {}

  foreach line [split [string trim [read $source]] "\n"] {
    lassign $line name direction
    dict set ports $name $direction
  }

  close $source

  if {![dict size $ports]} {
    error "$::env(VIEW_PORTS) lists no port."
  }

  return $ports
}

# Names and directions against the netlist's ports
proc compare_ports {label found} {
  set expected [netlist_ports]

  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      fail "$label lacks port $name of the netlist"
    } elseif {[dict get $found $name] ne $direction} {
      fail "$label has $name as [dict get $found $name], the netlist as $direction"
    }
  }

  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      fail "$label has port $name, which the netlist lacks"
    }
  }

  puts "$label: [dict size $found] ports, netlist [dict size $expected]"
}

proc verdict {script} {
  global failures

  if {$failures} {
    puts "$script: $failures failures"
    exit 1
  }

  puts "$script: passed"
}

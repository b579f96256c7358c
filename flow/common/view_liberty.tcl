source [file join [file dirname [info script]] view_check.tcl]

set design $::env(VIEW_DESIGN)

# Sum and count of the clock-to-output delays in a view's text
proc output_delays {text} {
  set sum 0.0
  set count 0
  set output 0
  set delay 0

  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\(} $line]} {
      set output 0
    } elseif {[regexp {^\s*direction : output;} $line]} {
      set output 1
    } elseif {$output && [regexp {^\s*cell_(rise|fall)\(} $line]} {
      set delay 1
    } elseif {$delay && [regexp {^\s*values\("([^"]*)"\);} $line -> numbers]} {
      foreach value [split $numbers ","] {
        set sum [expr {$sum + [string trim $value]}]
        incr count
      }
      set delay 0
    }
  }

  return [list $sum $count]
}

# VIEWS
# Each view must name its corner's conditions and describe the netlist's
# ports.
set conditions {slow {0.63 100} fast {0.77 0}}
set means {}

foreach corner {slow fast} {
  set path $::env(VIEW_LIBERTY_[string toupper $corner])
  set library ${design}_$corner
  quietly $path { read_liberty $path }

  if {[get_lib_cells -quiet $library/$design] eq ""} {
    fail "$path has no cell $library/$design"
    continue
  }

  # The model writer lists the supply pins as plain inputs, and they are
  # left out here with the buses.
  set pins {}

  foreach pin [get_lib_pins $library/$design/*] {
    set name [get_name $pin]

    if {$name in {VDD VSS}} {
      continue
    }

    if {![regexp {\[} $name] && [llength [get_lib_pins -quiet $library/$design/$name\[*\]]]} {
      continue
    }

    dict set pins $name [get_property $pin direction]
  }

  compare_ports "$corner view" $pins

  set source [open $path]
  set text [read $source]
  close $source

  lassign [dict get $conditions $corner] voltage temperature
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> found_voltage] || $found_voltage != $voltage
      || ![regexp {nom_temperature\s*:\s*([-0-9.]+);} $text -> found_temperature] || $found_temperature != $temperature} {
    fail "$path is not at $voltage V and $temperature C"
  }

  lassign [output_delays $text] sum count

  if {!$count} {
    fail "$path has no clock-to-output arc"
    continue
  }

  dict set means $corner [expr {$sum / $count}]
  puts [format "%s view: %d output delay values, mean %.1f ps" $corner $count [dict get $means $corner]]
}

# CORNERS
# A view written in a session with both corners loaded carries the slow
# clock-to-output at FF too, scaled only by the derates (0.95 against 1.05).
# The fast view's outputs must be much faster than that.
if {[dict size $means] == 2} {
  set ratio [expr {[dict get $means fast] / [dict get $means slow]}]
  puts [format "fast to slow output delay: %.3f" $ratio]

  if {$ratio > 0.8} {
    fail [format "the fast view's outputs take %.3f of the slow view's delay, as if written at SS" $ratio]
  }
}

verdict view_liberty

set timing $::env(HOLD_TIMING)
set description $::env(HOLD_CHAINS)
set corners [expr {[info exists ::env(HOLD_CORNERS)] ? $::env(HOLD_CORNERS) : "SS FF"}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "PHASE HOLD FAIL: $message"
}

# DOMAINS
# Pair p is the two tiles on clk_scan<p> with the head flops of their
# chains. Every other top register is on clk_scan0 and counts as the top.
set tile_pair {}
set head_pair {}
set source [open $description]
set previous ""

foreach line [split [read $source] "\n"] {
  if {[regexp {^chain \d+ .* clock clk_scan(\d) } $line -> pair]} {
    set chain_pair $pair
    set previous ""
  } elseif {[regexp {^chain } $line]} {
    fail "chain line without one scan clock: $line"
  } elseif {[regexp {^  flop \d (\S+)$} $line -> flop]} {
    set previous $flop
  } elseif {[regexp {^  tile \d (\S+) chain } $line -> tile]} {
    dict set tile_pair $tile $chain_pair

    if {$previous ne ""} {
      dict set head_pair $previous $chain_pair
    }

    set previous ""
  }
}

close $source

if {[dict size $tile_pair] != 8 || [dict size $head_pair] != 32} {
  fail "$description gives [dict size $tile_pair] tiles and [dict size $head_pair] head flops, not 8 and 32"
}

set domains {top pair0 pair1 pair2 pair3}

# One domain for each pin, or a failure. The SRAM macros and the clock
# gates are clocked from the top's tree.
proc domain_of {pin} {
  global clock_of macro_pins gates ports unknown tile_pair head_pair

  if {[dict exists $ports $pin]} {
    return port
  }

  set instance [regsub {/[^/]+$} $pin ""]

  if {[dict exists $tile_pair $instance]} {
    return pair[dict get $tile_pair $instance]
  }

  if {[dict exists $head_pair $instance]} {
    return pair[dict get $head_pair $instance]
  }

  if {[dict exists $clock_of $instance]} {
    if {[dict get $clock_of $instance] eq "clk_scan0"} {
      return top
    }

    fail "register $instance is on [dict get $clock_of $instance] but heads no tile chain"
    return unknown
  }

  if {[dict exists $macro_pins $pin] || [dict exists $gates $instance]} {
    return top
  }

  incr unknown

  if {$unknown <= 10} {
    fail "no domain for $pin"
  }

  return unknown
}

# SIGN-OFF LINES
# Sign-off's sta.tsv holds one slack line for each endpoint, its worst
# path with that path's startpoint, and one sink line for each register
# clock pin. A crossing path that is not the worst at its endpoint is not
# listed, so each direction also gets the least slack of any endpoint in
# its capturing domain, which bounds every path into that domain.
foreach corner $corners {
  set file [file join $timing $corner sta.tsv]

  if {![file readable $file]} {
    fail "no $file"
    continue
  }

  set clock_of {}
  set gates {}
  set macro_pins {}
  set ports {}
  set rows {}
  set ended 0
  set source [open $file]

  while {[gets $source line] >= 0} {
    set fields [split $line "\t"]

    switch [lindex $fields 0] {
      sink {
        dict set clock_of [regsub {/[^/]+$} [lindex $fields 2] ""] [lindex $fields 1]
      }
      macro_pin {
        dict set macro_pins [lindex $fields 1] 1
      }
      cell {
        if {[string match ICG* [lindex $fields 1]]} {
          foreach instance [lrange $fields 3 end] {
            dict set gates $instance 1
          }
        }
      }
      port {
        dict set ports [lindex $fields 1] 1
      }
      slack {
        if {[lrange $fields 1 2] eq {min hold}} {
          if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
            fail "unreadable slack line in $file: $line"
          } else {
            lappend rows [lrange $fields 4 6]
          }
        }
      }
      end {
        set ended 1
      }
    }
  }

  close $source

  foreach {count what} [list [dict size $clock_of] "sink lines" [llength $rows] "hold slack lines" $ended "end line"] {
    if {!$count} {
      fail "$file has no $what"
    }
  }

  if {![llength $rows] || !$ended || ![dict size $clock_of]} {
    continue
  }

  set unknown 0

  set worst {}
  set floor {}
  set count {}

  foreach row $rows {
    lassign $row slack end start
    set to [domain_of $end]
    set from [domain_of $start]

    if {![dict exists $floor $to] || $slack < [dict get $floor $to]} {
      dict set floor $to $slack
    }

    set key "$from $to"
    dict incr count $key

    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $start $end]
    }
  }

  # REPORT
  puts "Phase-boundary hold in shift at $corner from [file normalize $file], [llength $rows] endpoints"
  puts [format "  %-6s %-6s %9s %12s %12s  %s" from to endpoints "worst ns" "at least ns" "worst path"]

  foreach from $domains {
    foreach to $domains {
      if {$from eq $to} {
        continue
      }

      set key "$from $to"

      if {![dict exists $floor $to]} {
        fail "no endpoint in $to at $corner"
        continue
      }

      set bound [dict get $floor $to]

      if {[dict exists $worst $key]} {
        lassign [dict get $worst $key] slack start end
        puts [format "  %-6s %-6s %9d %12.4f %12.4f  %s -> %s" $from $to [dict get $count $key] $slack $bound $start $end]
      } else {
        puts [format "  %-6s %-6s %9d %12s %12.4f  none is the worst at its endpoint" $from $to 0 - $bound]
      }

      if {$bound < 0} {
        fail "$from to $to at $corner is not shown to hold: an endpoint in $to has [format %.4f $bound] ns"
      }
    }
  }

  foreach domain $domains {
    if {[dict exists $worst "$domain $domain"]} {
      lassign [dict get $worst "$domain $domain"] slack start end
      puts [format "  %-6s %-6s %9d %12.4f %12s  %s -> %s" $domain $domain [dict get $count "$domain $domain"] $slack "" $start $end]
    }
  }

  if {$unknown} {
    fail "$unknown hold lines at $corner with a pin in no domain"
  }
}

if {$failures} {
  puts "PHASE HOLD FAIL: $failures failures"
  exit 1
}

puts "PHASE HOLD PASS: every crossing between the top and the four pairs holds at [join $corners { and }]"

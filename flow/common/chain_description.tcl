set database $::env(CHAIN_DATABASE)
set output $::env(CHAIN_DESCRIPTION)
set clock_ports $::env(CHAIN_CLOCKS)
set errors {}

proc fail {message} {
  global errors
  lappend errors $message
}

# LIBRARIES
# Any corner serves, since only clock propagation and the buffer and
# inverter functions are read.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]

    if {[llength $files] != 1} {
      error "Expected one SS library for $group $vt, found [llength $files]."
    }

    read_liberty [lindex $files 0]
  }
}

read_db $database
set block [ord::get_db_block]
set design [$block getName]

# TILE CHAINS
# A level that instantiates a hardened block with its own description sees
# each of that block's chains as one segment.
set segments {}
set segment_master ""

if {[info exists ::env(CHAIN_TILE_DESCRIPTION)] && $::env(CHAIN_TILE_DESCRIPTION) ne ""} {
  set source [open $::env(CHAIN_TILE_DESCRIPTION)]

  foreach line [split [read $source] "\n"] {
    if {[regexp {^design (\S+)} $line -> name]} {
      set segment_master $name
    } elseif {[regexp {^chain (\d+) .* length (\d+) clock \S+ inversion ([01])$} $line -> chain length inversion]} {
      dict set segments $chain [list $length $inversion]
    }
  }

  close $source

  if {$segment_master eq "" || ![dict size $segments]} {
    error "No chains read from $::env(CHAIN_TILE_DESCRIPTION)."
  }
}

# SHIFT CLOCKS
foreach port $clock_ports {
  create_clock -name $port -period 10000 [get_ports $port]
}

foreach port {test_mode scan_en} {
  if {[llength [get_ports -quiet $port]]} {
    set_case_analysis 1 [get_ports $port]
  }
}

proc clock_of {inst pin} {
  set clocks [lmap clock [get_property [get_pins [$inst getName]/$pin] clocks] { get_name $clock }]

  if {[llength $clocks] != 1} {
    fail "[$inst getName]/$pin has [llength $clocks] shift clocks ([join $clocks {, }])."
    return none
  }

  return [lindex $clocks 0]
}

# CELL KINDS
set kinds {}

proc kind_of {master} {
  global kinds segment_master
  set name [$master getName]

  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }

  set library_cell [get_lib_cells -quiet */$name]

  if {$name eq $segment_master} {
    set kind segment
  } elseif {[string match SDF* $name]} {
    set kind flop
  } elseif {[string match DLL* $name]} {
    set kind lockup
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    set kind storage
  } elseif {[llength $library_cell] && [get_property $library_cell is_buffer]} {
    set kind buffer
  } elseif {[llength $library_cell] && [get_property $library_cell is_inverter]} {
    set kind inverter
  } else {
    set kind other
  }

  dict set kinds $name $kind
  return $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }

  return NULL
}

# NEXT CELL
# From a net, the chain may pass buffers and inverters (port buffers, hold
# buffers) before it reaches the next scan input. Functional loads on the
# way are left aside. Exactly one scan input must be reached. At the chain's
# start, a plain flop's data input also counts: it heads a chain into a
# hardened block.
proc next_cells {net inversion {at_start 0}} {
  set found {}
  set pending [list [list $net $inversion]]

  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversion

    if {$net eq "NULL"} {
      continue
    }

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
        lappend found [list port $bterm $inversion $bit]
      }
    }

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }

      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]

      switch [kind_of [$inst getMaster]] {
        flop {
          if {$pin eq "SI"} {
            lappend found [list flop $inst $inversion]
          }
        }
        lockup {
          if {$pin eq "D"} {
            lappend found [list lockup $inst $inversion]
          }
        }
        storage {
          if {$at_start && $pin eq "D"} {
            lappend found [list flop $inst $inversion]
          }
        }
        segment {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
            lappend found [list segment $inst $inversion $chain]
          }
        }
        buffer {
          lappend pending [list [output_net $inst] $inversion]
        }
        inverter {
          lappend pending [list [output_net $inst] [expr {!$inversion}]]
        }
      }
    }
  }

  return $found
}

proc cell_name {inst} {
  string map {\\ ""} [$inst getName]
}

# TRACING
set members {}
set chains {}
set scan_in_bits {}

foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend scan_in_bits $bit
  }
}

set scan_in_bits [lsort -integer $scan_in_bits]

if {![llength $scan_in_bits]} {
  fail "No scan_in ports in $design."
}

foreach bit $scan_in_bits {
  set start "scan_in\[$bit\]"
  set net [[$block findBTerm $start] getNet]
  set inversion 0
  set length 0
  set cells {}
  set clocks {}
  set launch ""
  set lockup ""
  set end ""

  while {1} {
    set found [next_cells $net $inversion [expr {![llength $cells]}]]
    set where [expr {[llength $cells] ? "after [lindex $cells end 1]" : "at $start"}]

    if {![llength $found]} {
      fail "Chain $bit is broken $where: no scan input follows."
      break
    }

    if {[llength $found] > 1} {
      set names [lmap item $found { expr {[lindex $item 0] eq "port" ? [[lindex $item 1] getName] : [cell_name [lindex $item 1]]} }]
      fail "Chain $bit branches $where to [join $names {, }]."
      break
    }

    lassign [lindex $found 0] kind object inversion extra

    if {$kind eq "port"} {
      set end [$object getName]

      if {$extra != $bit} {
        fail "Chain $bit from $start ends at $end."
      }

      break
    }

    set name [cell_name $object]

    if {$kind eq "segment"} {
      set name "$name chain $extra"
    }

    if {[dict exists $members $name]} {
      fail "Chain $bit reaches $name a second time, which is in chain [dict get $members $name]."
      break
    }

    dict set members $name $bit

    # Phase check
    # A lockup latch holds the launching flop's bit while that clock is high,
    # so it must run on the launching clock. The next flop may then shift on
    # any later phase.
    switch $kind {
      flop {
        set clock [clock_of $object CLK]
        incr length
      }
      lockup {
        set clock [clock_of $object CLK]

        if {$launch ne "" && $clock ne $launch} {
          fail "Lockup latch $name of chain $bit runs on $clock, but the flop before it on $launch."
        }

        set lockup $name
        lappend cells [list lockup $name $inversion $clock]
        set net [output_net $object]
        continue
      }
      segment {
        set clock [clock_of $object clk]

        if {![dict exists $segments $extra]} {
          fail "Chain $bit enters [$object getName] at scan_in\[$extra\], which has no chain in the tile description."
          break
        }

        lassign [dict get $segments $extra] segment_length segment_inversion
        regexp {(\d+)$} [$object getName] -> tile
        set expected [expr {[dict size $segments] * $tile + $extra}]

        if {$expected != $bit} {
          fail "Chain $extra of [$object getName] is on top bit $bit, but belongs on bit $expected."
        }

        incr length $segment_length
      }
    }

    if {$launch ne "" && $clock ne $launch && $lockup eq ""} {
      fail "Chain $bit crosses from $launch to $clock at $name without a lockup latch."
    }

    if {![llength $clocks] || [lindex $clocks end] ne $clock} {
      lappend clocks $clock
    }

    set launch $clock
    set lockup ""

    if {$kind eq "flop"} {
      lappend cells [list flop $name $inversion]
      set net [output_net $object]
      set inversion [expr {!$inversion}]
    } else {
      lappend cells [list segment [$object getName] $inversion $extra $segment_length $segment_inversion]
      set net [[$object findITerm "scan_out\[$extra\]"] getNet]
      set inversion [expr {$inversion ^ $segment_inversion}]
    }
  }

  lappend chains [list $bit $start $end $length [join $clocks ,] $inversion $cells]
}

# COVERAGE
# The asynchronous-reset flops of the reset synchronizers have no scan twin
# and stay out of the chains by design. Every other flop and latch is in one.
set non_scan {}

foreach inst [$block getInsts] {
  set kind [kind_of [$inst getMaster]]
  set name [cell_name $inst]

  if {$kind in {flop lockup} && ![dict exists $members $name]} {
    fail "[string totitle $kind] $name is in no chain."
  } elseif {$kind eq "storage" && ![dict exists $members $name]} {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
      lappend non_scan $name
    } else {
      fail "Flop $name ([[$inst getMaster] getName]) has no scan input."
    }
  } elseif {$kind eq "segment"} {
    foreach chain [dict keys $segments] {
      if {![dict exists $members "$name chain $chain"]} {
        fail "Chain $chain of [$inst getName] is on no top chain."
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit] && $bit ni $scan_in_bits} {
    fail "[$bterm getName] has no scan_in of the same number."
  }
}

if {[llength $errors]} {
  foreach message [lrange $errors 0 19] {
    puts "CHAINS FAIL: $message"
  }

  puts "CHAINS FAIL: [llength $errors] errors in $design, no description written"
  exit 1
}

# DESCRIPTION
set temporary $output.part
set target [open $temporary w]
puts $target "# Generated by flow/common/chain_description.tcl from [file tail $database] of $design. Do not edit."
puts $target "# Each chain line gives the ports, the length in flops, the scan clock and the inversion"
puts $target "# from scan_in to scan_out (1 when scan_out gives the complement of the bit shifted in)."
puts $target "# Its cells follow from scan_in to scan_out, each with the inversion from scan_in to its"
puts $target "# scan input. A tile line stands for that tile's chain, with its length and inversion."
puts $target "# A nonscan line names a flop that is in no chain by design."
puts $target "design $design"
set total 0

foreach chain $chains {
  lassign $chain bit start end length clock inversion cells
  puts $target "chain $bit scan_in $start scan_out $end length $length clock $clock inversion $inversion"
  incr total $length

  foreach cell $cells {
    switch [lindex $cell 0] {
      flop {
        puts $target "  flop [lindex $cell 2] [lindex $cell 1]"
      }
      lockup {
        puts $target "  lockup [lindex $cell 2] [lindex $cell 1] clock [lindex $cell 3]"
      }
      segment {
        lassign $cell kind name input chain length segment_inversion
        puts $target "  tile $input $name chain $chain length $length inversion $segment_inversion"
      }
    }
  }
}

foreach name [lsort $non_scan] {
  puts $target "nonscan $name"
}

close $target
file rename -force $temporary $output
puts "Chain description: [llength $chains] chains, $total scan cells, [llength $non_scan] non-scan flops, written to $output"

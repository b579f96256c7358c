set corner $::env(SHIFT_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2\[12\]*.lib*]

    if {[llength $files] != 1} {
      error "Expected one $process library for $group $vt, found [llength $files]."
    }

    read_liberty [lindex $files 0]
  }
}

foreach library $::env(SHIFT_MACRO_LIBS) {
  read_liberty $library
}

read_db $::env(SHIFT_DATABASE)
set block [ord::get_db_block]

# NETLIST
# As the flow's final netlist, without the cells that have no signal pins,
# unless the flow's netlist is given.
set source_netlist $::env(SHIFT_SOURCE_NETLIST)

if {$source_netlist eq ""} {
  set physical {}

  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lsearch -all -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {^(POWER|GROUND)$}]

      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }

  set source_netlist $::env(SHIFT_NETLIST).flow
  write_verilog -remove_cells $physical $source_netlist
}

# Icarus splits every INTERCONNECT path of an SDF at each dot and slash, even
# escaped ones, so the simulation copies give instances | for . and # for /.
# No instance name holds either character.
proc simulation_name {name} {
  string map {. | / #} $name
}

set input [open $source_netlist]
set output [open $::env(SHIFT_NETLIST) w]
set renamed 0

while {[gets $input line] >= 0} {
  if {[regexp {^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+)(.*)$} $line -> indent type space name rest]
      && $type ni {wire input output inout assign module}} {
    if {[regexp {[|#]} $name]} {
      error "Instance $name holds a character that the simulation names use."
    }

    set line "$indent$type$space[simulation_name $name]$rest"
    incr renamed
  }

  puts $output $line
}

close $input
close $output

# PARASITICS
# Extracted parasitics where the routed database has them, else estimates
# from placement.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

if {$::env(SHIFT_SPEF) ne ""} {
  read_spef $::env(SHIFT_SPEF)
} else {
  estimate_parasitics -placement
}

# IDEAL CLOCKS
# Before the clock tree is built, a clock net is one wire to every sink and
# its estimated delay reaches several ns. As in the flow's timing at that
# stage, every delay of the clock network is then left out of the SDF.
set clock_sinks {}
set clock_drivers {}

if {$::env(SHIFT_CLOCKS) eq "ideal"} {
  foreach port $::env(SHIFT_CLOCK_PORTS) {
    create_clock -name $port -period 10000 [get_ports $port]
  }

  foreach port {test_mode scan_en} {
    if {[llength [get_ports -quiet $port]]} {
      set_case_analysis 1 [get_ports $port]
    }
  }

  set pending [lmap port $::env(SHIFT_CLOCK_PORTS) { [$block findBTerm $port] getNet }]

  while {[llength $pending]} {
    set pending [lassign $pending net]

    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [string map {\\ ""} [$inst getName]]

      if {![$iterm isInputSignal] || [dict exists $clock_sinks $name/[[$iterm getMTerm] getName]]} {
        continue
      }

      dict set clock_sinks $name/[[$iterm getMTerm] getName] 1

      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [llength [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] clocks]]} {
          dict set clock_drivers $name/[[$output getMTerm] getName] 1
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# MACROS
set macros {}

foreach inst [$block getInsts] {
  if {![string match *_ASAP7_75t_* [[$inst getMaster] getName]]} {
    dict set macros [string map {\\ ""} [$inst getName]] 1
  }
}

proc at_macro {path} {
  global macros
  expr {[regexp {^(.*[^\\])/[^/]+$} $path -> instance] && [dict exists $macros [plain $instance]]}
}

# DELAYS
write_sdf -divider / -digits 4 -no_timestamp $::env(SHIFT_SDF).sta

# SDF FOR ICARUS
# Icarus takes INTERCONNECT values in the module's unit (ns) whatever the
# file's TIMESCALE, so every value is written in ns. It reads no COND and no
# timing checks: each conditional IOPATH becomes one plain IOPATH with the
# least minimum and the greatest maximum of its conditions. Cells that are
# not standard cells (SRAMs and tiles, simulated by their own models),
# wires into the level's output ports and wires at SRAM and tile pins have
# no path that Icarus can annotate, and are left out. So are wires under
# 0.5 ps, which round to nothing at 1 ps, to save annotation time.
proc scaled {values} {
  lmap value [regexp -all -inline {\([^()]*\)} $values] {
    lmap field [split [string trim $value ()] :] { expr {$field eq "" ? "" : $field / 1000.0} }
  }
}

proc merged {old new} {
  lmap a $old b $new {
    lassign $a a_min a_typ a_max
    lassign $b b_min b_typ b_max
    list [expr {$a_min eq "" ? $b_min : $b_min eq "" ? $a_min : min($a_min, $b_min)}] "" \
      [expr {$a_max eq "" ? $b_max : $b_max eq "" ? $a_max : max($a_max, $b_max)}]
  }
}

proc written {values} {
  set groups {}

  foreach value $values {
    set fields [lmap field $value { if {$field eq ""} { string cat } else { format %.6f $field } }]
    lappend groups ([join $fields :])
  }

  join $groups
}

proc largest {values} {
  set fields [lsearch -all -inline -not -exact [concat {*}$values] ""]
  tcl::mathfunc::max 0 {*}$fields
}

proc plain {path} {
  string map {\\ ""} $path
}

proc simulation_path {path} {
  string map {\\. \\| \\/ \\#} $path
}

set input [open $::env(SHIFT_SDF).sta]
set output [open $::env(SHIFT_SDF) w]
set skipped {}
set cell {}
set state header

while {[gets $input line] >= 0} {
  switch -regexp -matchvar match -- $line {
    {^ \(TIMESCALE (\S+)\)$} {
      if {[lindex $match 1] ne "1ps"} {
        error "Unexpected SDF time scale [lindex $match 1]."
      }

      puts $output " (TIMESCALE 1ns)"
    }
    {^ \(CELL$} {
      set state cell
      set type ""
      set instance ""
      set paths {}
      set wires {}
    }
    {^  \(CELLTYPE "(\S+)"\)$} {
      set type [lindex $match 1]
    }
    {^  \(INSTANCE ?(\S*)\)$} {
      set instance [lindex $match 1]
    }
    {^  \(TIMINGCHECK$} {
      set state check
    }
    {^  \)$} {
      if {$state eq "check"} {
        set state cell
      }
    }
    {^ +\(IOPATH (\S+) (\S+) (.*)$} {
      lassign $match -> from to values
      set key "$from $to"

      if {[string match (* $from]} {
        error "Edge-specific IOPATH $key is not handled."
      }

      if {$state ne "check" && [dict exists $paths $key]} {
        dict set paths $key [merged [dict get $paths $key] [scaled $values]]
      } elseif {$state ne "check"} {
        dict set paths $key [scaled $values]
      }
    }
    {^    \(INTERCONNECT (\S+) (\S+) (.*)\)$} {
      lassign $match -> from to values

      if {![regexp {[^\\]/} $to]} {
        dict incr skipped "wire to an output port"
      } elseif {[at_macro $from] || [at_macro $to]} {
        dict incr skipped "wire at an SRAM or tile pin"
      } elseif {[dict exists $clock_sinks [plain $to]]} {
        dict incr skipped "clock wire"
      } elseif {[largest [scaled $values]] < 0.0005} {
        dict incr skipped "wire under 0.5 ps"
      } else {
        lappend wires "    (INTERCONNECT [simulation_path $from] [simulation_path $to] [written [scaled $values]])"
      }
    }
    {^ \)$} {
      set state header

      if {$instance ne "" && ![string match *_ASAP7_75t_* $type]} {
        dict incr skipped "$type cell"
        continue
      }

      set kept [dict filter $paths script {key values} { expr {![dict exists $clock_drivers [plain $instance]/[plain [lindex $key 1]]]} }]
      dict incr skipped "clock cell path" [expr {[dict size $paths] - [dict size $kept]}]

      if {![dict size $kept] && ![llength $wires]} {
        continue
      }

      set header [expr {$instance eq "" ? "(INSTANCE)" : "(INSTANCE [simulation_path $instance])"}]
      puts $output " (CELL\n  (CELLTYPE \"$type\")\n  $header\n  (DELAY\n   (ABSOLUTE"

      foreach wire $wires {
        puts $output $wire
      }

      dict for {key values} $kept {
        puts $output "    (IOPATH $key [written $values])"
      }

      puts $output "   )\n  )\n )"
    }
    default {
      if {$state eq "header"} {
        puts $output $line
      }
    }
  }
}

close $input
close $output

puts "Shift views: [file tail $::env(SHIFT_DATABASE)] at $corner with $::env(SHIFT_CLOCKS) clocks, $renamed instances, SDF in $::env(SHIFT_SDF)"

dict for {kind count} $skipped {
  if {$count} {
    puts "Shift views: left out $count of kind $kind"
  }
}

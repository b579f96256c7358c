# SLOW CORNER
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]

    if {[llength $files] != 1} {
      puts "FAIL library: expected one SS library for $group $vt, found [llength $files]"
      exit 1
    }

    read_liberty [lindex $files 0]
  }
}

foreach file [split [expr {[info exists ::env(CHECK_EXTRA_LIBS)] ? $::env(CHECK_EXTRA_LIBS) : ""}]] {
  if {$file ne ""} { read_liberty $file }
}

# DESIGN AND CONSTRAINTS
# Unmatched names in the SDC are reported by the tool as warnings; the make
# rule that runs this script fails on them in the log.
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set failures 0

# UNCONSTRAINED ENDPOINTS
set report [exec mktemp]
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set text [read $stream]
close $stream
file delete $report
set unconstrained [regexp -all -line {^\s+\S+} $text]

if {[regexp {unconstrained endpoints} $text] || $unconstrained} {
  puts "FAIL unconstrained: $unconstrained endpoints"
  puts [string range $text 0 2000]
  incr failures
} else {
  puts "PASS unconstrained: none"
}

# LEGAL PLACEMENT
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
} else {
  puts "PASS placement: every instance legal"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set illegal {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue

  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]

  if {!$inside || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] [$inst getPlacementStatus]"
  }
}

if {[llength $illegal]} {
  puts "FAIL macros: [llength $illegal] outside the die or not fixed: [lrange $illegal 0 4]"
  incr failures
} else {
  puts "PASS macros: all inside the die and fixed"
}

if {$failures} {
  exit 1
}

# SLOW CORNER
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

# PLACED DESIGN
read_db $::env(TILE_ODB)
read_sdc $::env(TILE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(TILE_REPORT)
set output [open $report w]
puts $output "Placed tile at SS with [file tail $::env(TILE_SDC)], placement parasitics, ideal clocks"
puts $output [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $output [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $output [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# VT MIX
set cells 0
set flavours {L 0 R 0 SL 0}

foreach inst [[ord::get_db_block] getInsts] {
  incr cells

  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

dict for {flavour count} $flavours {
  puts $output [format "cells %-2s %6d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}

puts $output "cells all $cells"
close $output

# PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
check_setup -verbose >> $report

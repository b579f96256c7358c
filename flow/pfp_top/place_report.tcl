# SLOW CORNER
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

# PLACED DESIGN
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_CONSTRAINTS)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TOP_REPORT)
set output [open $report w]
puts $output "Placed top at SS with func.sdc, placement parasitics, ideal clocks, tiles by their abstract"
puts $output [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $output [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $output [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

foreach group {clk_core clk_rd clk_reg} {
  set path [find_timing_paths -path_delay max -group_path_count 1 -path_group $group]
  puts $output [format "setup WNS %s %.1f ps" $group [get_property $path slack]]
}

# CELLS
set cells 0
set flavours {L 0 R 0 SL 0}
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

dict for {flavour count} $flavours {
  puts $output [format "cells %-2s %6d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}

puts $output [format "cells all %d, %.1f um2" $cells $area]

# CONGESTION
# A global route of the placed design, allowed to overflow, estimates the
# congestion before the clock tree. Its wires are not kept. The router
# writes a marker for each overflowing gcell and no file when there is none.
set congestion $::env(REPORTS_DIR)/3_congestion.rpt
file delete -force $congestion
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -verbose -allow_congestion -congestion_report_file $congestion

set gcells 0
set overflow 0

if {[file exists $congestion]} {
  set source [open $congestion]
  while {[gets $source line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      incr gcells
      incr overflow $amount
    }
  }
  close $source
}

puts $output "global route overflow $overflow tracks in $gcells gcells"
close $output

# PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
check_setup -verbose >> $report

# FUNCTIONAL MODE
source $::env(TOP_CONSTRAINTS)/func.sdc

# SCAN ENABLE
# The flow leaves scan enable free, unlike the mode files, so that the shift
# paths also get hold repair at the functional clock. It is timed as a core
# input that changes on the clock edge.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

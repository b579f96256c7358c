source $::env(TOP_FLOW)/../common/scan_stitch.tcl
source $::env(TOP_FLOW)/test_control_tree.tcl

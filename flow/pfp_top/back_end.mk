# CLOCK TREE
# Timing repair runs after the SDC has been read again with the built tree.
# SDC_FILE is unset by then, so the path goes under a name of its own.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_CONSTRAINTS = $(SDC_FILE)
export PROJECT_FLOW = $(PROJECT)/flow
export TILE_LATENCY = $(TILE_VIEWS)/pfp_tile_slow_latency.txt
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# GLOBAL ROUTE
# The repair after global route sees the layer capacitances fitted to
# sign-off's extraction of a routed top (run record "Top RC 1"). The stages
# before it keep the platform's values, on which the clock tree's balance
# targets were set.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/layer_rc.tcl

# ROUTING
export SKIP_REPORT_METRICS = 1

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built. The flow's SDC is read again for that.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# EXCEPTIONS
# The timer keeps pointers to the flops that the exceptions name. Once the
# scan swap destroys those flops, an exception whose every endpoint is gone
# bounds every path from its clocks, and the next exception read crashes
# the timer. All exceptions are therefore removed ahead of the swap and the
# flow's constraints are read again on the scan flops.
sta::unset_path_exceptions -from [all_clocks]
sta::unset_path_exceptions -from [all_inputs]
sta::unset_path_exceptions -to [all_outputs]

source $::env(PROJECT_FLOW)/common/scan_swap.tcl

read_sdc $::env(FLOW_CONSTRAINTS)

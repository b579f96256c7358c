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

# CHAIN HEADS
# A flop that takes a scan_in port on D heads a chain into a tile. It stays
# a plain flop, since the swap above would put it on a top chain too.
set db [ord::get_db]
set block [ord::get_db_block]
set heads 0

foreach inst [$block getInsts] {
  if {![regsub {^SDFH} [[$inst getMaster] getName] DFFHQN plain_name]} {
    continue
  }

  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL" || ![llength [lsearch -all -regexp [lmap bterm [$data_net getBTerms] { $bterm getName }] {^scan_in\[}]]} {
    continue
  }

  set name [$inst getName]
  set nets {}

  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set head [odb::dbInst_create $block [$db findMaster $plain_name] $name]

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$head findITerm $pin] connect $net
    }
  }

  incr heads
}

puts "Chain heads: $heads plain flops"

read_sdc $::env(FLOW_CONSTRAINTS)

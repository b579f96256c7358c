# SCAN FLOP SWAP
# ASAP7 has no scan twin for a flop with Q, so synthesis maps to DFFHQN and
# each one is rebuilt here as the SDFH of the same drive and Vt. The masters
# differ in their pins, which swapMaster refuses, so the instance is
# destroyed and created again under its own name. SI is stitched after
# global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]

if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 911 "Port scan_en is missing or unconnected."
}

set enable [$enable_port getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin_name]} {
    continue
  }

  set twin [$db findMaster $twin_name]

  if {$twin eq "NULL"} {
    utl::error FLW 912 "No scan twin $twin_name for [$inst getName]."
  }

  set name [$inst getName]
  set nets {}

  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]

  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }

  [$scan_flop findITerm SE] connect $enable
  incr swapped
}

puts "Scan swap: $swapped flops"

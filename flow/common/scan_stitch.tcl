# CHAIN ORDER
# The scan flops are split by height into equal chains, one for each bit of
# SCAN_CHAIN_BITS from south to north. Each chain runs through its slab in
# stripes of eight rows, east to west and back.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_bits $::env(SCAN_CHAIN_BITS)
set flops {}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}

if {![llength $flops]} {
  utl::error FLW 931 "No scan flops to stitch."
}

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chain_count [llength $chain_bits]
set site [[lindex [$block getRows] 0] getSite]
set stripe [expr {8 * [$site getHeight]}]
set chains {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set slab [lrange $flops $first $last]
  set base [lindex $slab 0 1]
  set stripes {}

  foreach flop $slab {
    dict lappend stripes [expr {([lindex $flop 1] - $base) / $stripe}] $flop
  }

  set order {}

  foreach index [lsort -integer [dict keys $stripes]] {
    set members [lsort -integer -index 0 [dict get $stripes $index]]

    if {$index % 2 == 0} {
      set members [lreverse $members]
    }

    lappend order {*}[lmap flop $members { lindex $flop 2 }]
  }

  lappend chains $order
}

# STITCHING
# SDFH has only QN, so every flop inverts the chain. The chain ports get
# their own buffers, placed at the pin for legalization to move.
set buffer_master [$db findMaster [regsub {^SDFHx[0-9]+} [[[lindex $flops 0 2] getMaster] getName] BUFx2]]

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]

  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }

  return [$iterm getNet]
}

set description [open $::env(RESULTS_DIR)/scan_chains.txt w]

foreach bit $chain_bits order $chains {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]

  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 932 "Chain ports for bit $bit are missing."
  }

  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$bit"]
  set input_net [odb::dbNet_create $block "scan_in_buffered_$bit"]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  [$input_buffer findITerm Y] connect $input_net
  $input_buffer setLocation {*}[port_location $scan_in]
  $input_buffer setPlacementStatus PLACED

  set previous $input_net

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the chain outputs low until insertion.
  set port_net [$scan_out getNet]

  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect

      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }

  set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $port_net
  $output_buffer setLocation {*}[port_location $scan_out]
  $output_buffer setPlacementStatus PLACED

  puts $description "chain $bit length [llength $order] from scan_in\[$bit\] to scan_out\[$bit\]"

  foreach inst $order {
    puts $description "  [$inst getName]"
  }
}

close $description
puts "Scan stitch: $total flops in $chain_count chains"

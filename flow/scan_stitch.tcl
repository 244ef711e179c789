# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

source $::env(LLTX_ROOT)/flow/scan_lib.tcl

# Copy the replay read selects, and add the ECO spare cells, before the
# chains are built, so that the new flops join them
source $::env(LLTX_ROOT)/flow/clone_select.tcl
source $::env(LLTX_ROOT)/flow/spares.tcl

# Find the scan flops of each clock domain
set core_flops [scan_flops [[$block findBTerm clk] getNet]]
set mgmt_flops [scan_flops [[$block findBTerm mgmt_clk] getNet]]
set domain {}
foreach inst $core_flops { dict set domain [$inst getName] core }
foreach inst $mgmt_flops { dict set domain [$inst getName] mgmt }
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]]} {
    utl::error FLW 931 "Scan flop [$inst getName] is on neither clock"
  }
}

# Keep a synchronizer's first stage off the end of a chain: move the
# nearest other flop to the end
proc safe_end {chain domain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set flop [lindex $chain $i]
    if {![first_stage $flop $domain]} {
      return [concat [lreplace $chain $i $i] [list $flop]]
    }
  }
  return $chain
}

# Order flops in a serpentine of columns, up the first and down the next,
# so that a chain starts and ends near the south edge
proc serpentine {flops columns} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
  set order {}
  set size [expr {double([llength $by_x]) / $columns}]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $by_x [expr {round($column * $size)}] [expr {round(($column + 1) * $size) - 1}]]
    set slice [lsort -integer -index 2 {*}[expr {$column % 2 ? "-decreasing" : ""}] $slice]
    lappend order {*}[lmap item $slice { lindex $item 0 }]
  }
  return $order
}

# Split the flops into eight chains of equal length by position, west to
# east. The last chain takes the management flops at its end.
set total [expr {[llength $core_flops] + [llength $mgmt_flops]}]
set core_by_x [lmap item [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [$inst getLocation] 0] }]] { lindex $item 0 }]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
  if {$chain == $chain_count - 1} {
    set length [expr {$length - [llength $mgmt_flops]}]
  }
  set flops [lrange $core_by_x $start [expr {$start + $length - 1}]]
  incr start $length
  lappend chains [safe_end [serpentine $flops 4] $domain]
}

# Return the net on an output pin, creating one where the pin is open
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# Connect a scan input port to the first SI of its chain
proc connect_scan_in {block port iterm} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  $iterm connect $net
}

# Drive a scan output port from a net, in place of its tie cell
proc connect_scan_out {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    # Buffer the port, since the tail net also feeds the chain's own logic
    set tie_net $old
    regexp {\[([0-9]+)\]} $port -> chain
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
  }
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
}

# Stitch each chain from scan_in to scan_out
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  connect_scan_in $block "scan_in\[$chain\]" [[lindex $flops 0] findITerm SI]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    [[lindex $flops $i] findITerm SI] connect [output_net $block [[lindex $flops $i-1] findITerm QN]]
  }
  set tail [output_net $block [[lindex $flops end] findITerm QN]]

  # Hand the last chain over to the management flops through a lockup
  # latch, open while clk is low, so that clock skew between the two trees
  # cannot break shift hold
  if {$chain == $chain_count - 1 && [llength $mgmt_flops]} {
    set last [lindex $flops end]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$lockup findITerm D] connect $tail
    set tail [odb::dbNet_create $block scan_lockup_q]
    [$lockup findITerm Q] connect $tail
    $lockup setLocation {*}[$last getLocation]
    $lockup setPlacementStatus PLACED
    set ordered [safe_end [serpentine $mgmt_flops 1] $domain]
    foreach inst $ordered {
      [$inst findITerm SI] connect $tail
      set tail [output_net $block [$inst findITerm QN]]
    }
    lappend flops {*}$ordered
  }
  connect_scan_out $block "scan_out\[$chain\]" $tail
  utl::info FLW 932 "Scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Register group leaf balancing

# The tree builder balances the gates' clock pins, not the flops behind
# them, so a group whose gate drives a spread set of leaves arrives late
# and a compact one early, and the port registers of the slot input and
# the encoder's second stage spread past the sign-off window. Each round
# times the leaves at the slow corner against the mean of all core
# registers: a late group's gate becomes an ICGx4 and then its late
# leaves BUFx16f, and an early leaf gets a BUFx4 in front of it. The cells
# that a round adds or resizes are legalized before the next round times
# them, since a delay buffer put on its leaf's spot moved when legalized
# later, and the rounds go on until the leaves are inside the window, at
# most six; the last timing is printed.
set block [ord::get_db_block]
set db [ord::get_db]
set window 20.0
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set fast_leaf [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]
set fast_gate [$db findMaster ICGx4_ASAP7_75t_L]
set_propagated_clock [all_clocks]

# Mean arrival of each leaf's flops and of all core flops, in ps
proc leaf_arrivals {} {
  set leaves [dict create]
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDF* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[string match *mgmt* $net]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
    if {[string match clknet_group_* $net]} {
      dict lappend leaves $net $arrival
    }
  }
  set means [dict map {net values} $leaves {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
  return [list [expr {$sum / $count}] $means]
}

set added 0
set rounds 6
for {set round 1} {$round <= $rounds + 1} {incr round} {
  estimate_parasitics -placement
  lassign [leaf_arrivals] target means
  set late {}
  set early {}
  set spread 0.0
  dict for {net arrival} $means {
    set spread [expr {max($spread, abs($arrival - $target))}]
    if {$arrival > $target + $window} {
      lappend late $net
    } elseif {$arrival < $target - $window} {
      lappend early [list $net [expr {$target - $arrival}]]
    }
  }
  puts [format "Leaf balancing round %d: core mean %.1f ps, leaves within %.1f ps, %d late, %d early" \
    $round $target $spread [llength $late] [llength $early]]
  if {(![llength $late] && ![llength $early]) || $round > $rounds} {
    break
  }

  # Speed up a late leaf's gate, then the leaf itself
  foreach net_name $late {
    set leaf [[[$block findNet $net_name] getFirstOutput] getInst]
    set gate [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    if {[string match ICGx1* [[$gate getMaster] getName]]} {
      $gate swapMaster $fast_gate
    } elseif {[[$leaf getMaster] getName] ne [$fast_leaf getName]} {
      $leaf swapMaster $fast_leaf
    }
  }

  # Delay an early leaf by one buffer in front of it. A leaf that an
  # earlier round made BUFx16f goes back to its own buffer instead, the
  # smaller step. With a BUFx2 in front (run B5), the port registers spread
  # to 55.6 ps at sign-off, over the window of 47 ps.
  foreach entry $early {
    lassign $entry net_name lead
    set leaf [[[$block findNet $net_name] getFirstOutput] getInst]
    if {[[$leaf getMaster] getName] eq [$fast_leaf getName]} {
      $leaf swapMaster $leaf_master
      continue
    }
    set input [$leaf findITerm A]
    set gated [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_delay_$added]
    set net [odb::dbNet_create $block clknet_delay_$added]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    incr added
  }
  detailed_placement
}
puts "Leaf balancing: $added delay buffers added"

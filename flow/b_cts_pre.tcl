# Stepping B clock tree setup

source $::env(LLTX_ROOT)/flow/cts_pre.tcl

# Drive each register group's flops from leaf buffers right after its gate.
# The tree builder gave every gated net of about 64 flops an H-tree of its
# own, down to 8 flops a leaf, and those trees drew most of the clock
# network's power. The gate instead drives one leaf buffer for each cluster
# of at most 32 neighbouring flops within 50 um of half-perimeter, placed
# at the cluster's centre, and these nets are kept off the tree builder,
# which balances the gates' clock pins with the ungated flops.
# The span bound holds the leaves' clock transition: in run B2's sign-off
# wires at TT, leaves of less than 60 um of half-perimeter reached at most
# 54.5 ps at a flop, and 5 of the 22 wider ones went over the limit of 60 ps
# (up to 102.8 ps). The bound is set 10 um under 60 um, since the flops
# still move in legalization after this point; run B5's 55 um left a leaf
# at 61.9 ps.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_size 32
set leaf_span [expr {50 * [$block getDbUnitsPerMicron]}]

# Split a list of {iterm x y} at the median of its wider side until each
# part holds at most leaf_size flops within leaf_span of half-perimeter
proc leaf_clusters {sinks size span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [leaf_clusters [lrange $sorted $half end] $size $span]]
}

set groups 0
set leaves 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  if {[[$gate findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {![llength $sinks]} {
    continue
  }

  # Move each cluster's flops to a new leaf buffer's net
  foreach cluster [leaf_clusters $sinks $leaf_size $leaf_span] {
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_group_$leaves]
    set net [odb::dbNet_create $block clknet_group_$leaves]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    cts::set_skip_clock_nets $net
    incr leaves
  }
  cts::set_skip_clock_nets $gated
  incr groups
}
puts "Register groups driven from leaf buffers after the gate, kept off the tree: $groups groups, $leaves leaves"

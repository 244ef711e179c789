# Scan chain order by clock leaf

# The chains are stitched by position before the tree exists. In run 12,
# 3,350 of 4,475 scan hops crossed from one clock leaf to another, and 2,453
# of those needed hold buffers, against 15 of the 1,125 hops inside a leaf.
# Each chain keeps its flops, and is put in order leaf by leaf.
set block [ord::get_db_block]
source $::env(LLTX_ROOT)/flow/scan_lib.tcl

set ::restitch_domain {}
foreach {clock name} {clk core mgmt_clk mgmt} {
  foreach inst [scan_flops [[$block findBTerm $clock] getNet]] {
    dict set ::restitch_domain [$inst getName] $name
  }
}

# Return the flop or latch whose scan input a net feeds, through buffers
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [scan_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Return the buffer input or port that carries a net on to a scan output.
# A buffer whose output also feeds logic is looked through, never moved,
# since moving its input would hand that logic the new chain's tail.
proc port_load {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      set deeper [port_load $output $port]
      if {$deeper eq ""} {
        continue
      }
      if {[llength [$output getITerms]] + [llength [$output getBTerms]] == 2} {
        return $iterm
      }
      return $deeper
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order items by nearest neighbour from a start point; each item is
# {key x y}
proc tour {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $items]} {incr i} {
      set d [distance $here [lrange [lindex $items $i] 1 2]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $order
}

set hops_before 0
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < 8} {incr chain} {

  # Trace the chain's core flops up to the lockup latch or the port
  set port "scan_out\[$chain\]"
  set first [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set head_net [$first getNet]
  set flops {}
  set iterm $first
  set tail_load ""
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict get $::restitch_domain [$inst getName]] ne "core"} {
      set tail_load $iterm
      break
    }
    lappend flops $inst
    set iterm [scan_next [[$inst findITerm QN] getNet]]
  }
  if {$tail_load eq ""} {
    set tail_load [port_load [[[lindex $flops end] findITerm QN] getNet] $port]
  }
  if {$tail_load eq ""} {
    utl::error FLW 962 "Chain $chain does not reach $port"
  }
  for {set i 1} {$i < [llength $flops]} {incr i} {
    incr hops_before
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops $i-1] findITerm CLK] getNet]} {
      incr crossings_before
    }
  }

  # Group the flops by clock leaf, and visit the leaves from the chain's
  # scan input, then the flops of each leaf
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_items {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre $inst] ix iy
      incr x $ix
      incr y $iy
    }
    lappend leaf_items [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set port_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set here [list [$port_box xMin] [$port_box yMin]]
  set order {}
  foreach leaf [tour $leaf_items $here] {
    set items [lmap inst [dict get $leaves $leaf] { list $inst {*}[centre $inst] }]
    set members [tour $items $here]
    lappend order {*}$members
    set here [centre [lindex $members end]]
  }

  # Keep a synchronizer's first stage off the chain's end
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $order $i] $::restitch_domain]} {
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
      break
    }
  }

  # Connect the new order
  set net $head_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  if {[$tail_load getObjectType] eq "dbITerm"} {
    $tail_load disconnect
  }
  $tail_load connect $net
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order $i-1] findITerm CLK] getNet]} {
      incr crossings_after
    }
  }
}

# Remove buffers that the old order left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
  }
}
utl::info FLW 961 "Scan order by clock leaf: $hops_before hops, $crossings_before crossed leaves before and $crossings_after after; $removed idle buffers removed"

# Select register copies

# Each replay pair's read select drives 512 mux inputs spread over the
# band. One register per pair needed two buffer stages across the band
# and missed setup into the lane registers by 45 ps at sign-off (run 12).
# Copy each select register once per group of its loads, split by
# position, and place the copy and its inverter at the group's centre.
set block [ord::get_db_block]
set select_pattern {^u_replay\.pair_read_q\\?\[[0-9]+\\?\]\$_[A-Z0-9_]+$}
set select_copies 8

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_location {iterm} {
  return [[$iterm getInst] getLocation]
}

# Return the mux inputs behind a net, looking through the synthesized
# buffer tree, and collect its buffers
proc leaf_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend loads {*}[leaf_loads [[$inst findITerm Y] getNet] buffers]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set selects {}
foreach inst [$block getInsts] {
  if {[regexp $select_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend selects $inst
  }
}

set copied 0
foreach flop $selects {

  # Find the inverter behind QN and the mux inputs behind it
  set output [[$flop findITerm QN] getNet]
  set first [load_pins $output]
  set inverter [[lindex $first 0] getInst]
  if {[llength $first] != 1 || ![string match INV* [[$inverter getMaster] getName]]} {
    utl::error FLW 951 "[$flop getName] does not drive a single inverter"
  }
  set select [[$inverter findITerm Y] getNet]
  set buffers {}
  set loads [leaf_loads $select buffers]

  # Split the loads by x into equal groups; the first stays on the original
  set loads [lsort -integer -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $loads]
  set size [expr {double([llength $loads]) / $select_copies}]
  for {set group 0} {$group < $select_copies} {incr group} {
    set members [lrange $loads [expr {round($group * $size)}] [expr {round(($group + 1) * $size) - 1}]]
    set x 0
    set y 0
    foreach iterm $members {
      lassign [pin_location $iterm] ix iy
      incr x $ix
      incr y $iy
    }
    set x [expr {$x / max(1, [llength $members])}]
    set y [expr {$y / max(1, [llength $members])}]
    if {$group == 0} {
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $select
      }
      $flop setLocation $x $y
      $inverter setLocation $x $y
      continue
    }

    # Build the copy: same D, clock and scan enable, its own inverter
    set copy [odb::dbInst_create $block [$flop getMaster] "[$flop getName]_copy$group"]
    foreach pin {D CLK SE} {
      [$copy findITerm $pin] connect [[$flop findITerm $pin] getNet]
    }
    set copy_output [odb::dbNet_create $block "[$flop getName]_copy${group}_qn"]
    [$copy findITerm QN] connect $copy_output
    set copy_inverter [odb::dbInst_create $block [$inverter getMaster] "[$inverter getName]_copy$group"]
    [$copy_inverter findITerm A] connect $copy_output
    set copy_select [odb::dbNet_create $block "[$flop getName]_copy${group}_select"]
    [$copy_inverter findITerm Y] connect $copy_select
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $copy_select
    }
    foreach inst [list $copy $copy_inverter] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr copied
  }

  # Drop the synthesized buffers, which now drive nothing
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 952 "[$flop getName]: [llength $loads] mux inputs over $select_copies registers, [llength $buffers] buffers removed"
}
if {[llength $selects] != 5 || $copied == 0} {
  utl::error FLW 953 "[llength $selects] select registers match $select_pattern, expected 5"
}
global_connect

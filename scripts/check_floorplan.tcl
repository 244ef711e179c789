# Floorplan and scan check

source flow/setup.tcl
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$results/3_3_place_gp.odb"}]
puts "Checking $placed against the floorplan and scan targets"

# Read a flow setting from the design configuration
proc setting {name} {
  set file [open flow/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*=\\s*(\\S.*?)\\s*$" $text -> value]} {
    return ""
  }
  return $value
}

# Return the area of the instances in a block, in um2
proc instance_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# Check utilization at the floorplan: cells, taps and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * [instance_area $floorplan] * $dbu * $dbu / (double([$core dx]) * [$core dy])}]
if {abs($utilization - 46.0) > 2.0} {
  fail [format "utilization: %.1f%% at the floorplan, the target is 46%% +- 2" $utilization]
} else {
  pass [format "utilization: %.1f%% at the floorplan" $utilization]
}

read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Check the outline: a rectangle 1.5 times as wide as tall
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.5) > 0.005} {
  fail [format "outline: width over height is %.3f, not 1.5" $ratio]
} else {
  pass [format "outline: %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
}

# Check the routing layers: signals up to M7, M8 and M9 for power alone
if {[setting MAX_ROUTING_LAYER] ne "M7"} {
  fail "layers: MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', not M7"
} else {
  pass "layers: MAX_ROUTING_LAYER is M7"
}
set high_signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] in {M8 M9}} {
          incr high_signals
        }
      }
    }
  }
}
if {$high_signals} {
  fail "layers: $high_signals signal pins on M8 or M9"
}
foreach net {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {[lsort [dict keys $layers]] ne {M8 M9}} {
    fail "layers: $net pins are on [lsort [dict keys $layers]], not M8 and M9"
  } else {
    pass "layers: $net pins on M8 and M9"
  }
}

# Return the side of the die that a port's pin is on, and its layer
proc pin_side {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {none none}
  }
  set die [$block getDieArea]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return {none none}
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} { return [list west $layer] }
  if {[$box xMax] >= [$die xMax]} { return [list east $layer] }
  if {[$box yMin] <= [$die yMin]} { return [list south $layer] }
  if {[$box yMax] >= [$die yMax]} { return [list north $layer] }
  return [list inside $layer]
}

# Check each port's side and layer
set sides {
  {^slot_} west
  {^(lane_|phy_ready$)} east
  {^(ack_|nak_)} north
  {^(cfg_|clk$|rst_n$|mgmt_|scan_)} south
}
set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set misplaced 0
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set expected ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set expected $side
    }
  }
  lassign [pin_side $block $name] side layer
  if {$side ne $expected || $layer ni [dict get $layers $expected]} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "  $name is on the $side side on $layer, expected the $expected side on [dict get $layers $expected]"
    }
  }
}
if {$misplaced} {
  fail "pins: $misplaced of $ports ports on the wrong side or layer"
} else {
  pass "pins: $ports ports on their sides and layers"
}

# Check that the core clock enters in the middle of the south edge
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set offset [um [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
if {$offset > 2.0} {
  fail [format "pins: clk is %.1f um from the middle of the south edge" $offset]
} else {
  pass [format "pins: clk %.2f um from the middle of the south edge" $offset]
}

# Find the SRAMs, north row and south row
set north {}
set south {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    if {[[$inst getBBox] yMin] > $middle} {
      lappend north $inst
    } else {
      lappend south $inst
    }
  }
}
if {[llength $north] != 5 || [llength $south] != 5} {
  fail "macros: [llength $north] in the north row and [llength $south] in the south row, expected 5 and 5"
}

# Check rows: orientation, at the core edge within one M4 track, inside the core
foreach {row insts orientation} [list north $north R0 south $south MX] {
  foreach inst $insts {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne $orientation} {
      fail "macros: $name in the $row row is [$inst getOrient], expected $orientation"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "macros: $name lies outside the core"
    }
    set gap [expr {$row eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {$gap < 0 || $gap >= 48} {
      fail "macros: $name stands [um $gap] um off the $row core edge, more than one M4 track"
    }
  }
}

# Check the pin channel on each macro's west side and the clear ends. The
# first macro's channel is not counted in the west end.
set channel_min 10.0
set end_min 15.0
foreach {row insts} [list north $north south $south] {
  set insts [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $insts]
  set previous [$core xMin]
  set first 1
  foreach inst $insts {
    set gap [um [expr {[[$inst getBBox] xMin] - $previous}]]
    if {$first} {
      set west_end [expr {$gap - $channel_min}]
      set first 0
    } elseif {$gap < $channel_min} {
      fail [format "macros: pin channel west of %s is %.2f um, under %.0f" [$inst getName] $gap $channel_min]
    }
    set previous [[$inst getBBox] xMax]
  }
  set east_end [um [expr {[$core xMax] - $previous}]]
  if {$west_end < $end_min || $east_end < $end_min} {
    fail [format "macros: the $row row leaves %.1f um at the west end and %.1f um at the east end, under %.0f" $west_end $east_end $end_min]
  } else {
    pass [format "macros: $row row channels of at least %.0f um, ends %.1f and %.1f um clear" $channel_min $west_end $east_end]
  }
}

# Check the keep-outs: no standard cell row inside a macro's halo
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set intrusions 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst [concat $north $south] {
    set keep [$inst getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intrusions
    }
  }
}
if {$intrusions} {
  fail "keep-outs: $intrusions rows reach into a macro halo"
} else {
  pass [format "keep-outs: no row within %.2f x %.2f um of a macro" [um $halo_x] [um $halo_y]]
}

# Trace each scan chain from scan_in to scan_out. Follow SI pins and the
# lockup latch, looking through buffers, which repair may add to a chain.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend loads [list flop $inst [[$inst findITerm QN] getNet]]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend loads [list latch $inst [[$inst findITerm Q] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[scan_loads $out]
      }
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} {
        return 1
      }
    }
  }
  return 0
}

source flow/scan_lib.tcl
set domain {}
foreach {clock name} {clk core mgmt_clk mgmt} {
  foreach inst [scan_flops [[$block findBTerm $clock] getNet]] {
    dict set domain [$inst getName] $name
  }
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set lengths {}
set seen {}
set latches 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  set previous ""
  while {$net ne "NULL"} {
    if {[reaches_port $net "scan_out\[$chain\]"]} {
      set ended 1
    }
    set hops [scan_loads $net]
    if {[llength $hops] > 1} {
      fail "scan: chain $chain forks at net [$net getName]"
      break
    }
    if {![llength $hops]} {
      break
    }
    lassign [lindex $hops 0] kind inst net
    if {$kind eq "flop"} {
      if {[dict exists $seen [$inst getName]]} {
        fail "scan: chain $chain loops back at [$inst getName]"
        break
      }
      dict set seen [$inst getName] $chain
      incr length
      set previous $inst
    } elseif {$kind eq "latch"} {
      incr latches
      if {$previous ne "" && [first_stage $previous $domain]} {
        fail "scan: the lockup latch in chain $chain follows the synchronizer stage [$previous getName]"
      }
    }
  }
  if {!$ended} {
    fail "scan: chain $chain does not reach scan_out\[$chain\]"
  } elseif {$previous ne "" && [first_stage $previous $domain]} {
    fail "scan: chain $chain ends on the synchronizer stage [$previous getName]"
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {[dict size $seen] != $flop_count} {
  fail "scan: chains hold [dict size $seen] of $flop_count scan flops"
}
if {$longest - $shortest > max(2, 0.02 * $longest)} {
  fail "scan: chain lengths $lengths are not about equal"
} else {
  pass "scan: 8 chains of $lengths flops, $flop_count scan flops in all"
}
if {$latches != 1} {
  fail "scan: $latches lockup latches, expected one ahead of the management flops"
}

# Check the ECO spare cells: count, kind, clock, scan and distance to the
# registers that each group serves
set spare_limit 25.0
set spare_groups {
  mode  {^u_cfg_regs\.slot_enable}
  ready {^u_slot_input\.(slot_ready|filled|head|tail)|^u_packer\.beat_is}
}
set spare_kinds {NAND2 NOR2 INV AOI22 OAI22 XOR2 XNOR2 BUF}
set clock_net [[$block findBTerm clk] getNet]
set clock_sinks [lmap inst [clock_sinks $clock_net] { $inst getName }]
foreach {group pattern} $spare_groups {
  set served {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend served $inst
    }
  }
  set flops 0
  set gates {}
  set farthest 0.0
  set faults 0
  foreach inst [$block getInsts] {
    if {![string match "spare_${group}_*" [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      continue
    }
    set box [$inst getBBox]
    set nearest 1e9
    foreach register $served {
      set other [$register getBBox]
      set distance [um [expr {abs(([$box xMin] + [$box xMax] - [$other xMin] - [$other xMax]) / 2) + abs(([$box yMin] + [$box yMax] - [$other yMin] - [$other yMax]) / 2)}]]
      set nearest [expr {min($nearest, $distance)}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {[string match SDFH* $master]} {
      incr flops
      if {[$inst isDoNotTouch]} {
        puts "  [$inst getName] is dont_touch"
        incr faults
      }
      if {[$inst getName] ni $clock_sinks} {
        puts "  [$inst getName] is not clocked from clk"
        incr faults
      }
      if {![dict exists $seen [$inst getName]]} {
        puts "  [$inst getName] is on no scan chain"
        incr faults
      }
    } else {
      regexp {^([A-Z]+[0-9]*)x} $master -> kind
      dict incr gates $kind
      if {![$inst isDoNotTouch]} {
        puts "  [$inst getName] is not dont_touch"
        incr faults
      }
    }
  }
  set missing {}
  foreach kind $spare_kinds {
    if {![dict exists $gates $kind] || [dict get $gates $kind] < 2} {
      lappend missing $kind
    }
  }
  set gate_count [tcl::mathop::+ 0 {*}[dict values $gates]]
  if {$flops < 8 || $gate_count < 24 || [llength $missing] || $faults || $farthest > $spare_limit} {
    fail [format "spares: %s group has %d flops and %d gates, kinds short: %s, %d faults, farthest %.1f um from its registers (limit %.0f)" \
      $group $flops $gate_count [expr {[llength $missing] ? $missing : "none"}] $faults $farthest $spare_limit]
  } else {
    pass [format "spares: %s group has %d flops and %d gates, all within %.1f um of its %d registers" \
      $group $flops $gate_count $farthest [llength $served]]
  }
}

verdict "Floorplan and scan check"

# Macro clock branches

# Each macro's clock gate is joined to the register tree by a branch of its
# own: a chain of clock buffers from an ungated tree net to the gate. The
# tap and the chain's length put the macro's clock pin a set time ahead of
# the mean register clock, so that the read data reach the lane register
# early and the write data, launched by the encoder's stage-2 registers, need
# no hold buffers. Joined at the tree's leaves instead, the gates put the
# macro clocks 300 ps behind the registers.
set macro_clock_lead 50.0
set macro_gate_master ICGx4_ASAP7_75t_L
set branch_master BUFx12_ASAP7_75t_L
set branch_spacing 45.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Swap the gates to a drive that meets the clock slew at the 25 fF pin, and
# move each into the row strip of the pin channel, beside its macro's clock
# pin. Placed in the band, a gate drove up to 290 ps of slew into the pin.
set strong_master [$db findMaster $macro_gate_master]
set channel_offset [expr {int(6.0 * $dbu)}]
foreach entry $::macro_gates {
  lassign $entry gate_name macro_name
  set gate [$block findInst $gate_name]
  $gate swapMaster $strong_master
  set pin_box [[[$block findInst $macro_name] findITerm clk] getBBox]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  $gate setLocation [expr {[$pin_box xMin] - $channel_offset - $width}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2}]
  $gate setPlacementStatus PLACED
}

# Arrival of a pin at the slow corner, in ps
proc pin_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e5} {
    error "no clock arrival at $name"
  }
  return $value
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Collect the ungated nets of the core clock tree, from the port through
# the tree's buffers. A net behind another clock gate would gate the macro
# clock as well.
estimate_parasitics -placement
set tap_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match "clkbuf*" [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set pin_name "[$inst getName]/[[$output getMTerm] getName]"
        lappend tap_nets [list [[$output getNet] getName] [pin_arrival $pin_name] {*}[inst_center $inst]]
        lappend pending [$output getNet]
      }
    }
  }
}
if {[llength $tap_nets] == 0} {
  error "no tree nets found below the clk port"
}
puts "Macro clock branches: [llength $tap_nets] ungated tree nets to tap"

# Set the target from the mean register clock arrival
set arrival_sum 0.0
set register_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match "ICG*" [$master getName]]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set arrival_sum [expr {$arrival_sum + [pin_arrival "[$inst getName]/CLK"]}]
  incr register_count
}
set register_arrival [expr {$arrival_sum / $register_count}]
set macro_target [expr {$register_arrival - $macro_clock_lead}]
puts [format "Macro clock branches: mean register clock %.1f ps over %d registers, macro target %.1f ps" \
  $register_arrival $register_count $macro_target]

# Build a branch from a tap to a gate, buffers spaced along an L path that
# runs along the band first
proc build_branch {gate_name tap_name tap_x tap_y master spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate [$block findInst $gate_name]
  lassign [inst_center $gate] gate_x gate_y
  set length [expr {abs($gate_x - $tap_x) + abs($gate_y - $tap_y)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }

  set net [$block findNet $tap_name]
  set names {}
  set base [string map {\[ _ \] _ . _ \\ {}} $gate_name]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set distance [expr {$fraction * $length}]
    set horizontal [expr {abs($gate_x - $tap_x)}]
    if {$distance <= $horizontal} {
      set x [expr {$tap_x + ($gate_x > $tap_x ? 1 : -1) * $distance}]
      set y $tap_y
    } else {
      set x $gate_x
      set y [expr {$tap_y + ($gate_y > $tap_y ? 1 : -1) * ($distance - $horizontal)}]
    }
    set name "macro_clock_${base}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend names $name
  }
  $clock_pin connect $net
  return $names
}

proc remove_branch {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set buffer [$block findInst $name]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Choose a tap whose arrival, with the branch's expected delay, meets the
# target. The delay per um and the gate's own delay are corrected from what
# each round measures.
proc choose_tap {tap_nets wanted gate_x gate_y per_um} {
  set best [lindex $tap_nets 0]
  set best_cost 1e30
  foreach tap $tap_nets {
    lassign $tap name arrival tap_x tap_y
    set length [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
    set cost [expr {abs($arrival + $per_um * $length - $wanted) + 0.05 * $length}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

set branch_master [$db findMaster $branch_master]
set per_um 0.6
set wanted {}
set branches {}
set best {}
foreach entry $::macro_gates {
  dict set wanted [lindex $entry 0] [expr {$macro_target - 60.0}]
  dict set branches [lindex $entry 0] {}
  dict set best [lindex $entry 0] [list 1e30 {}]
}

# Measure the macro clocks and keep each gate's best tap so far
proc measure_branches {round chosen branches target best_name} {
  upvar $best_name best
  set worst 0.0
  set errors {}
  foreach entry $::macro_gates {
    lassign $entry gate_name macro_name
    lassign [dict get $chosen $gate_name] tap_name tap_arrival
    set arrival [pin_arrival "$macro_name/clk"]
    set error [expr {$arrival - $target}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
    if {abs($error) < abs([lindex [dict get $best $gate_name] 0])} {
      dict set best $gate_name [list $error [dict get $chosen $gate_name]]
    }
    puts [format "  round %s %s: tap %s at %.1f ps, %d buffers, macro clock %.1f ps (%+.1f)" \
      $round $macro_name $tap_name $tap_arrival [llength [dict get $branches $gate_name]] $arrival $error]
    dict set errors $gate_name $error
  }
  puts [format "Macro clock branches: round %s, worst error %+.1f ps" $round $worst]
  return [list $worst $errors]
}

proc rebuild_branches {chosen branches_name master spacing} {
  upvar $branches_name branches
  foreach entry $::macro_gates {
    set gate_name [lindex $entry 0]
    lassign [dict get $chosen $gate_name] tap_name tap_arrival tap_x tap_y
    remove_branch [dict get $branches $gate_name]
    dict set branches $gate_name [build_branch $gate_name $tap_name $tap_x $tap_y $master $spacing]
  }
  global_connect
  estimate_parasitics -placement
}

# Correct each gate's wanted arrival by part of its error, to damp the
# steps between taps
set worst 1e30
for {set round 1} {$round <= 5 && abs($worst) >= 15.0} {incr round} {
  set chosen {}
  foreach entry $::macro_gates {
    set gate_name [lindex $entry 0]
    lassign [inst_center [$block findInst $gate_name]] gate_x gate_y
    dict set chosen $gate_name [choose_tap $tap_nets [dict get $wanted $gate_name] $gate_x $gate_y $per_um]
  }
  rebuild_branches $chosen branches $branch_master $branch_spacing
  lassign [measure_branches $round $chosen $branches $macro_target best] worst errors
  dict for {gate_name error} $errors {
    dict set wanted $gate_name [expr {[dict get $wanted $gate_name] - 0.7 * $error}]
  }
}

# Rebuild the best tap of each gate if the last round was not the best
set final {}
dict for {gate_name entry} $best {
  dict set final $gate_name [lindex $entry 1]
}
if {$final ne $chosen} {
  rebuild_branches $final branches $branch_master $branch_spacing
  measure_branches final $final $branches $macro_target best
}

# ECO spare cells

# Spare flops hang on the ungated core clock, so the tree builder takes
# them as sinks and the scan stitcher puts them on the chains. They are
# left free of dont_touch, because the tree builder stops on a dont_touch
# sink. Spare gates keep dont_touch, so that no repair removes them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set ::spare_tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set spare_flops 8
set spare_gates {NAND2x1 4 NOR2x1 4 INVx1 4 AOI22x1 4 OAI22x1 4 XOR2x1 4 XNOR2x1 4 BUFx2 4}

# Anchor each group on the registers that its ECO changes
set groups {
  mode  {^u_cfg_regs\.slot_enable}
  ready {^u_slot_input\.(slot_ready|filled|head|tail)|^u_packer\.beat_is}
}

proc anchor {block pattern} {
  set count 0
  set x 0.0
  set y 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 941 "No register matches $pattern for the spare cells"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}] $count]
}

proc place_near {inst x y index} {
  set step [expr {round(1.08 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set column [expr {$index % 8 - 4}]
  set row [expr {$index / 8 - 2}]
  $inst setLocation [expr {$x + $column * $step}] [expr {$y + $row * $step / 4}]
  $inst setPlacementStatus PLACED
}

proc tie_net {block name x y} {
  set tie [odb::dbInst_create $block $::spare_tie_master $name]
  set net [odb::dbNet_create $block ${name}_lo]
  [$tie findITerm L] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  return $net
}

# Create each group beside its anchor
set ::spare_gate_list {}
foreach {group pattern} $groups {
  lassign [anchor $block $pattern] x y count
  set index 0

  # Add the spare flops, D tied low
  set tie [tie_net $block spare_${group}_tie_flops $x $y]
  for {set i 0} {$i < $spare_flops} {incr i} {
    set flop [odb::dbInst_create $block $flop_master spare_${group}_flop_$i]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm D] connect $tie
    place_near $flop $x $y [incr index]
  }

  # Add the spare gates, every input tied low
  foreach {type number} $spare_gates {
    set master [$db findMaster ${type}_ASAP7_75t_L]
    set tie [tie_net $block spare_${group}_tie_[string tolower $type] $x $y]
    for {set i 0} {$i < $number} {incr i} {
      set gate [odb::dbInst_create $block $master spare_${group}_[string tolower $type]_$i]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      lappend ::spare_gate_list $gate
      place_near $gate $x $y [incr index]
    }
  }
  utl::info FLW 942 [format "Spare group %s: %d flops and %d gates at (%.1f, %.1f) um, beside %d registers" \
    $group $spare_flops [expr {$index - $spare_flops}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]
}

# Connect the supplies before dont_touch, which global_connect skips
global_connect
foreach gate $::spare_gate_list {
  $gate setDoNotTouch 1
}

# Threshold-voltage recovery after global routing

set db [ord::get_db]
set block [ord::get_db_block]
set platform $::env(PLATFORM_DIR)

# Setup bound of a swapped path and the repair's hold margin
# (flow/repair.mk), in ps, and the slew target: the 320 ps limit less the
# repair's slew margin of 32%
set setup_margin 80.0
set hold_margin 15.0
set slew_target [expr {320.0 * (1.0 - 0.32)}]
# Passes: swap every eligible cell whose worst pin slack exceeds the bound
set bounds {400.0 300.0 240.0 200.0 170.0 150.0}

# The RVT library: its LEF is read before global routing
# (flow/b_route_pre.tcl) and its Liberty by the stage (ASAP7_USE_VT)
foreach name {NAND2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R} {
  if {[$db findMaster $name] eq "NULL"} {
    puts "vt recover: FAIL no LEF master $name; flow/b_route_pre.tcl reads the RVT library"
    exit 1
  }
  if {[get_lib_cells -quiet */$name] eq ""} {
    puts "vt recover: FAIL no Liberty for $name; the stage must read the RVT libraries"
    exit 1
  }
}

# Eligible cells: LVT masters with an RVT twin, outside the clock network;
# the spare cells, which are dont_touch, stay as placed
proc vt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
}

proc on_clock_network {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG|DLL|DHL|TAPCELL|FILLER|DECAP|TIE)} $name]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set eligible {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[$inst isDoNotTouch] || [vt_twin [$master getName]] eq "NULL" || [on_clock_network $inst]} {
    continue
  }
  lappend eligible [list $cell $inst]
}

# Worst setup slack over the instance's pins, in ps
proc inst_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_to {inst suffix} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R)$} $name "_ASAP7_75t_$suffix" twin
  $inst swapMaster [[ord::get_db] findMaster $twin]
}

# Instances of the paths under a bound, by path points, or only each
# path's capturing instance
proc path_insts {path_delay bound {capture_only 0}} {
  set insts [dict create]
  foreach path_end [find_timing_paths -path_delay $path_delay -slack_max $bound \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    if {$capture_only} {
      set points [lrange $points end end]
    }
    foreach point $points {
      # A point on a port has no cell
      set pin [get_property $point pin]
      if {[catch {get_cells -quiet -of_objects $pin} cell]} {
        continue
      }
      if {$cell ne ""} {
        dict set insts [[sta::sta_to_db_inst $cell] getName] 1
      }
    }
  }
  return [dict keys $insts]
}

# Parasitics from the global route; a trial outside the flow, which has no
# global route in memory, sets VT_ESTIMATE=placement
proc estimate {} {
  if {[info exists ::env(VT_ESTIMATE)] && $::env(VT_ESTIMATE) eq "placement"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}

set swapped [dict create]
puts [format "vt recover: %d eligible LVT cells" [llength $eligible]]
foreach bound $bounds {
  # Swap each unswapped eligible cell above the bound
  set pass {}
  foreach pair $eligible {
    lassign $pair cell inst
    if {[dict exists $swapped [$inst getName]]} {
      continue
    }
    if {[inst_slack $cell] > $bound} {
      lappend pass $pair
    }
  }
  foreach pair $pass {
    lassign $pair cell inst
    swap_to $inst R
    dict set swapped [$inst getName] $pair
  }
  estimate

  # Put back every swapped cell on a path under a margin, or over the slew
  # target, until none is left
  set reverted 0
  for {set round 1} {$round <= 20} {incr round} {
    set back {}
    foreach {delay bound_margin capture_only} [list max $setup_margin 0 min $hold_margin 1] {
      foreach name [path_insts $delay $bound_margin $capture_only] {
        if {[dict exists $swapped $name]} {
          lappend back $name
        }
      }
    }
    dict for {name pair} $swapped {
      foreach pin [get_pins -of_objects [lindex $pair 0]] {
        if {[get_property $pin direction] eq "output"
            && [get_property $pin slew_max] > $slew_target} {
          lappend back $name
        }
      }
    }
    set back [lsort -unique $back]
    if {![llength $back]} {
      break
    }
    foreach name $back {
      swap_to [lindex [dict get $swapped $name] 1] L
      dict unset swapped $name
      incr reverted
    }
    estimate
  }
  if {[llength $back]} {
    puts "vt recover: FAIL swapped cells still on paths under the margins after 20 rounds"
    exit 1
  }
  puts [format "vt recover: bound %.0f ps: %d swapped, %d put back, %d RVT in all" \
    $bound [llength $pass] $reverted [dict size $swapped]]
}

# Count by kind and the worst slacks after the swaps
set flops 0
dict for {name pair} $swapped {
  if {[regexp {^(SDF|DFF)} [[[lindex $pair 1] getMaster] getName]]} {
    incr flops
  }
}
puts [format "vt recover: %d of %d eligible cells are RVT, %d of them flops" \
  [dict size $swapped] [llength $eligible] $flops]
report_worst_slack -max
report_worst_slack -min

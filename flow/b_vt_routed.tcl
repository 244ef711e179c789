# Threshold-voltage recovery on the routed database

source $::env(LLTX_ROOT)/flow/setup.tcl
source $::env(LLTX_ROOT)/flow/eco_lib.tcl
set input $::env(VT_INPUT)
set output $::env(VT_OUTPUT)
set work $::env(VT_WORK)
file mkdir $work

# Setup bound in ps on the flow's extraction. On run B4's routed database
# the flow's extraction gave sign-off's slack to 0.1 ps (setup 17.4 ps at
# SS, hold 12.7 ps at FF in both), so the bound keeps a positive margin at
# sign-off as well.
set setup_bound 10.0
set slew_target [expr {320.0 * (1.0 - 0.32)}]
set bounds {200.0 120.0 80.0 60.0 45.0 30.0 20.0}
# Hold bound of a path that a swapped flop captures, in ps
set hold_bound 10.0

# SS and FF views of the three flavors; the FF corner has a second
# SIMPLE_RVT library, and the first of each group is read, as sign-off does
suppress_message STA 1212
suppress_message STA 1140
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  set groups {}
  foreach flavor {LVT SLVT RVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${tag}_nldm_*.lib*]] {
      regexp {asap7sc7p5t_([A-Z]+_[A-Z]*VT)_} [file tail $lib] -> group
      if {![string match {*DFFHQN[HV]*} $lib] && $group ni $groups} {
        lappend groups $group
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}
read_db $input
if {[[ord::get_db] findMaster NAND2x1_ASAP7_75t_R] eq "NULL"} {
  puts "VT routed: FAIL the database holds no RVT library"
  exit 1
}
source $platform/setRC.tcl
eco_extract $input $work/before.spef
set ::clock_tree_built 1
read_sdc $::env(LLTX_ROOT)/constraints/lltx_func.sdc
eco_report_slack "routed slack before"
set hold_before [sta::worst_slack -corner fast -min]
set setup_before [sta::worst_slack -corner slow -max]

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Eligible: LVT logic cells and flops with an RVT twin, outside the clock
# network and the spare cells
set eligible {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]
      || ([$master isSequential] && ![regexp {^(SDF|DFF)} $name])} {
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(ICG|DLL|DHL|TAPCELL|FILLER|DECAP|TIE)} $name]} {
    continue
  }
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_R] eq "NULL"} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend eligible [list $cell $inst]
  }
}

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
  regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] "_ASAP7_75t_$suffix" twin
  $inst swapMaster [[ord::get_db] findMaster $twin]
}

proc path_insts {delay corner bound {capture_only 0}} {
  set insts [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $bound \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    if {$capture_only} {
      set points [lrange $points end end]
    }
    foreach point $points {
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

puts [format "VT routed: %d eligible LVT cells" [llength $eligible]]
set swapped [dict create]
foreach bound $bounds {
  set pass {}
  foreach pair $eligible {
    lassign $pair cell inst
    if {![dict exists $swapped [$inst getName]] && [inst_slack $cell] > $bound} {
      lappend pass $pair
    }
  }
  set current [dict create]
  foreach pair $pass {
    swap_to [lindex $pair 1] R
    dict set swapped [[lindex $pair 1] getName] $pair
    dict set current [[lindex $pair 1] getName] 1
  }
  set reverted 0
  for {set round 1} {$round <= 20} {incr round} {
    set back {}
    # Only this pass's cells go back: the earlier passes' met the bounds
    foreach name [concat [path_insts max slow $setup_bound] [path_insts min fast $hold_bound 1]] {
      if {[dict exists $current $name]} {
        lappend back $name
      }
    }
    dict for {name pair} $swapped {
      if {![dict exists $current $name]} {
        continue
      }
      foreach pin [get_pins -of_objects [lindex $pair 0]] {
        if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $slew_target} {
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
      dict unset current $name
      incr reverted
    }
  }
  if {[llength $back]} {
    puts "VT routed: FAIL swapped cells still on paths under the bound after 20 rounds"
    exit 1
  }
  puts [format "VT routed: bound %.0f ps: %d swapped, %d put back, %d RVT in all" \
    $bound [llength $pass] $reverted [dict size $swapped]]
}
eco_report_slack "routed slack after"

# Only flavors may change
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    puts "VT routed: FAIL $name is new"
    exit 1
  }
  set before [dict get $masters $name]
  set now [[$inst getMaster] getName]
  if {$now ne $before} {
    if {[regsub {_ASAP7_75t_(L|R)$} $now {}] ne [regsub {_ASAP7_75t_(L|R)$} $before {}]} {
      puts "VT routed: FAIL $name changed from $before to $now, not only its flavor"
      exit 1
    }
    incr changed
  }
}
puts "VT routed: $changed cells swapped to RVT"

set setup [sta::worst_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
if {$setup < min($setup_bound, $setup_before) || $hold < min(0, $hold_before)} {
  puts [format "VT routed: FAIL after the swap, setup at SS is %.1f ps and hold at FF %.1f ps" $setup $hold]
  exit 1
}
write_db $work/swapped.odb

# Hold at FF in the shift mode, in a session of its own
set shift [exec openroad -no_splash -threads 4 2>@ stderr << [subst -nocommands {
  suppress_message STA 1212
  suppress_message STA 1140
  set groups {}
  foreach flavor {LVT SLVT RVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_\${flavor}_FF_nldm_*.lib*]] {
      regexp {asap7sc7p5t_([A-Z]+_[A-Z]*VT)_} [file tail \$lib] -> group
      if {![string match {*DFFHQN[HV]*} \$lib] && \$group ni \$groups} {
        lappend groups \$group
        read_liberty \$lib
      }
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_db $work/swapped.odb
  read_spef $work/before.spef
  set ::clock_tree_built 1
  read_sdc $::env(LLTX_ROOT)/constraints/lltx_shift.sdc
  puts "SHIFT HOLD [sta::worst_slack -min]"
  exit
}]]
if {![regexp {SHIFT HOLD (-?[0-9.eE+-]+)} $shift -> shift_hold]} {
  puts "VT routed: FAIL the shift mode's hold was not timed"
  exit 1
}
puts [format "VT routed: shift mode hold at FF %.1f ps" $shift_hold]
if {$shift_hold < 0} {
  puts "VT routed: FAIL hold at FF in the shift mode is below 0"
  exit 1
}
file copy -force $work/swapped.odb $output
puts "VT routed: wrote $output"

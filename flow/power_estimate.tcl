# Workload power estimate of a flow database

foreach name {POWER_ODB POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power estimate: FAIL $name is not set"
    exit 1
  }
}
foreach name {POWER_ODB POWER_ACTIVITY} {
  if {![file exists $::env($name)]} {
    puts "power estimate: FAIL $::env($name) not found"
    exit 1
  }
}
set out $::env(POWER_OUT)
file mkdir $out
set top [expr {[info exists ::env(POWER_TOP)] ? $::env(POWER_TOP) : 30}]
set platform $::env(FLOW_HOME)/platforms/asap7

# Typical corner: both flavors and the RVT cells that a netlist may hold
suppress_message STA 1212
suppress_message STA 1140
foreach flavor {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_TT_nldm_*.lib*]] {
    if {![string match {*DFFHQN[HV]*} $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(POWER_ODB)
read_sdc $::env(LLTX_ROOT)/constraints/lltx_func.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set wires "SPEF [file tail $::env(POWER_SPEF)]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}

# The recorded activity, on the pins of registers, clock gates, macros and
# ports. Combinational names differ between netlists and are left to the
# timer's propagation.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
set missing 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp {^(DFF|DHL|DLL|SDF|ICG|ASYNC|fakeram)} $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      sta::set_power_pin_activity $pin {*}$::so::activity($name)
      incr annotated
    } elseif {[get_property $pin direction] eq "output"} {
      incr missing
    }
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
    incr annotated
  }
}
puts "power estimate: $annotated pins and ports annotated, $missing register or macro outputs without a recorded activity"

# Power by group and by kind of instance
set groups {internal 0 switching 0 leakage 0}
set kinds [dict create]
set rows {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {[regexp {^(clkbuf|clkload|cts|delaybuf)} $name]} {
    set kind clock_tree
  } elseif {[regexp {^ICG} $cell]} {
    set kind clock_gate
  } elseif {[regexp {^fakeram} $cell]} {
    set kind macro
  } elseif {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $cell]} {
    set kind register
  } elseif {[regexp {^hold} $name]} {
    set kind hold_buffer
  } elseif {[regexp {^(place|rebuffer|split|wire|max_|repair)} $name]} {
    set kind repair_buffer
  } elseif {[regexp {^(TAP|FILL|DECAP)} $cell]} {
    continue
  } else {
    set kind logic
  }
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind {count 0 internal 0.0 switching 0.0 leakage 0.0 total 0.0}
  }
  foreach key {count internal switching leakage total} value [list 1 $internal $switching $leakage $total] {
    dict set kinds $kind $key [expr {[dict get $kinds $kind $key] + $value}]
  }
  lappend rows [list $name $cell $kind $internal $switching $leakage $total]
}

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach row $rows {
  puts $table [join $row \t]
}
close $table

set report [open $out/power.rpt w]
set total 0.0
puts $report [format "Workload power estimate of %s at TT, wires from %s" [file tail $::env(POWER_ODB)] $wires]
puts $report [format "%-14s %7s %10s %10s %10s %10s" kind cells "internal" "switching" "leakage" "total mW"]
foreach kind [lsort [dict keys $kinds]] {
  set entry [dict get $kinds $kind]
  puts $report [format "%-14s %7d %10.3f %10.3f %10.3f %10.3f" $kind [dict get $entry count] \
    [expr {1e3 * [dict get $entry internal]}] [expr {1e3 * [dict get $entry switching]}] \
    [expr {1e3 * [dict get $entry leakage]}] [expr {1e3 * [dict get $entry total]}]]
  set total [expr {$total + [dict get $entry total]}]
}
puts $report [format "%-14s %7s %10s %10s %10s %10.3f" total "" "" "" "" [expr {1e3 * $total}]]
puts $report ""
puts $report "Instances with the highest power (mW: internal, switching, total)"
foreach row [lrange [lsort -real -decreasing -index 6 $rows] 0 [expr {$top - 1}]] {
  lassign $row name cell kind internal switching leakage value
  puts $report [format "  %-48s %-26s %-13s %8.4f %8.4f %8.4f" $name $cell $kind \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $value}]]
}
close $report

# The timer's own groups, for comparison with sign-off's
report_power > $out/report_power.rpt

set file [open $out/power.rpt]
puts [read $file]
close $file
puts [format "power estimate: total %.2f mW" [expr {1e3 * $total}]]

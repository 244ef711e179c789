# Estimate-to-extraction gap of a routed block

# Slew at every driver pin and setup slack at every register input, at SS,
# from a global route of the flow's database (GAP_ODB) with the flow's
# layer settings, or from an extracted SPEF (GAP_SPEF), written to GAP_OUT
# as a table for scripts/estimate_gap.py.
foreach name {GAP_ODB GAP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "estimate gap: FAIL $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
suppress_message STA 1140
# Stepping B holds RVT cells as well
foreach flavor {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_*.lib*]] {
    if {![string match {*DFFHQN[HV]*} $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(GAP_ODB)

# Wires from sign-off's extraction, or the global route of the flow
if {[info exists ::env(GAP_SPEF)] && $::env(GAP_SPEF) ne ""} {
  if {![file exists $::env(GAP_SPEF)]} {
    puts "estimate gap: FAIL $::env(GAP_SPEF) not found"
    exit 1
  }
  read_spef $::env(GAP_SPEF)
  set source extracted
} else {
  source $platform/setRC.tcl
  set_routing_layers -clock M4-M7
  set_routing_layers -signal M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  source $::env(LLTX_ROOT)/flow/route_pre.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set source estimated
}
read_sdc $::env(LLTX_ROOT)/constraints/lltx_func.sdc
set_propagated_clock [all_clocks]

# Driver slews and register input slacks
set out [open $::env(GAP_OUT) w]
set count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    continue
  }
  puts $out "slew\t[get_full_name $pin]\t[get_property [$pin instance] ref_name]\t$slew"
  incr count
}
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF"} {
    puts $out "slack\t[get_full_name $pin]\t-\t$slack"
  }
}
close $out
puts "estimate gap: $count driver slews from $source wires written to $::env(GAP_OUT)"

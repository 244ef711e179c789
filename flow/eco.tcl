# Timing ECO on the routed database

source $::env(LLTX_ROOT)/flow/setup.tcl
read_corners $platform
read_db $results/5_3_fillcell.odb
read_sdc $results/5_1_grt.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Extract the routed wires, and annotate them at both corners. The
# extraction alone leaves the timer without parasitics, and it drops the
# router's patches, so the database is never written after it.
proc annotate_wires {platform spef} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
define_process_corner -ext_model_index 0 X
annotate_wires $platform $results/5_eco.spef
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "ECO: routed slack before, setup %.1f ps, hold %.1f ps" [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]

# Keep the routed database as it is when it meets timing. The repair is
# off unless LLTX_ECO_REPAIR is 1: in run 12 its incremental detailed route
# reported about a million violations in its first pass, which points at
# the routing state that a fresh session gives the router, not at the 234
# rerouted nets.
set repair [expr {[info exists ::env(LLTX_ECO_REPAIR)] && $::env(LLTX_ECO_REPAIR) eq "1"}]
if {($setup_before >= 0 && $hold_before >= 0) || !$repair} {
  puts "ECO: no repair, the routed database is kept"
  file copy -force $results/5_3_fillcell.odb $results/5_route.odb
  exit
}

# Record every instance, so that new, resized and moved ones can be found
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Note the filler masters before the fillers go
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && $master ni $fillers} {
    lappend fillers $master
  }
}

# Repair with the extracted wires, then legalize the new cells
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(LLTX_ROOT)/flow/route_pre.tcl
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose

# Drop the wires of every net on a changed cell, and route them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# Fill the rows again and connect the supplies
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database before the extraction, which drops the router's
# patches, then report the slack on the new wires
write_db $results/5_route.odb
annotate_wires $platform $results/5_eco.spef
puts [format "ECO: routed slack after, setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

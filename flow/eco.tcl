# Timing ECO on the routed database

source $::env(LLTX_ROOT)/flow/setup.tcl
source $::env(LLTX_ROOT)/flow/eco_lib.tcl
set start [clock seconds]

# Read the routed block at both corners
read_corners $platform
read_db $results/5_3_fillcell.odb
read_sdc $results/5_1_grt.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Annotate the routed wires
eco_extract $results/5_3_fillcell.odb $results/5_eco_before.spef
eco_report_slack "routed slack before"

# Keep the routed database when repair is off (LLTX_ECO_REPAIR=0)
set repair [expr {![info exists ::env(LLTX_ECO_REPAIR)] || $::env(LLTX_ECO_REPAIR) ne "0"}]
if {!$repair} {
  puts "ECO: repair is off, the routed database is kept"
  file copy -force $results/5_3_fillcell.odb $results/5_route.odb
  exit
}

set state [eco_begin]

# Repair with the cells that the route stage may use
set dont_use {*x1p*_ASAP7* *xp25_* *xp33_* *xp5_* *xp2_* *xp75_* INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* SDF* ICG* DFFHQx4_ASAP7*}
if {[info exists ::env(DONT_USE_CELLS)]} {
  set dont_use $::env(DONT_USE_CELLS)
}
set_dont_use $dont_use
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8

# Keep the routed database when nothing changed
if {![llength [eco_changed_cells $state]]} {
  puts "ECO: nothing to repair, the routed database is kept"
  file copy -force $results/5_3_fillcell.odb $results/5_route.odb
  exit
}

# Place and route the changes, and write the database before any extraction
eco_legalize $state
eco_route $state
write_db $results/5_route.odb

# Report the slack on the new wires
eco_extract $results/5_route.odb $results/5_eco_after.spef
eco_report_slack "routed slack after"
puts "ECO: done in [expr {[clock seconds] - $start}] s"

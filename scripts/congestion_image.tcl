# Global routing dump for the congestion picture

read_db $::env(IMAGE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(IMAGE_DUMP) w]

# Write the die, the macros and the routing layers' pitches
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out "layer [$layer getName] [$layer getDirection] [expr {[$layer getPitch] / double($dbu)}]"
  }
}
close $out

# Route again with the flow's layers and reserves, and write the segments
set_routing_layers -signal M2-M7 -clock M2-M7
source $::env(LLTX_ROOT)/flow/route_pre.tcl
global_route -congestion_iterations 30
grt::write_segments $::env(IMAGE_SEGMENTS)

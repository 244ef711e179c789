# Repair after the clock tree

# Put the macros' clock pins back on their pair gates
set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  [[$block findInst $inst_name] findITerm clk] connect [$block findNet $net_name]
}
puts "Reconnected [llength $::macro_clock_pins] macro clock pins"

# Read the constraints again with the tree built, so that port delays count
# from the mean clock arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(LLTX_ROOT)/constraints/lltx_flow.sdc

# Join the macro clock gates to the tree
source $::env(LLTX_ROOT)/flow/macro_clocks.tcl

# Order the scan chains by clock leaf, ahead of hold repair
source $::env(LLTX_ROOT)/flow/scan_restitch.tcl
estimate_parasitics -placement

# Repair setup, then hold at both corners, and legalize the new cells
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

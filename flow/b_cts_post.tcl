# Stepping B repair after the clock tree
#
# The base's steps of flow/cts_post.tcl, with the register group leaves
# balanced after the macro clock branches and the scan order are in place
# and before the repair. Balanced ahead of them (runs B1 and B2), the leaves
# were timed on a tree that the macro clock branches then loaded further,
# and the spread at the end of the stage was wider than the balancing had
# left it.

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

# Balance the register group leaves against the core registers
source $::env(LLTX_ROOT)/flow/b_clock_balance.tcl

# Read the constraints again, since the port delays count from the mean
# clock arrival, which the balancing moved
read_sdc $::env(LLTX_ROOT)/constraints/lltx_flow.sdc
estimate_parasitics -placement

# Repair setup, then hold at both corners, and legalize the new cells
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Clock tree setup

# Estimate clock wires on M5, where the tree is routed, in place of the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# Take the macros and their clock gates off the tree during the build.
# Left on, the tree builder balances the macros on a tree of their own, and
# their gates end up hundreds of picoseconds behind the registers. The
# post-tree hook puts the pins back and joins each gate to the tree at a
# net of the right arrival (flow/macro_clocks.tcl).
set ::macro_clock_pins {}
set ::macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      lappend ::macro_gates [list [$gate getName] [$inst getName]]
      [$gate findITerm CLK] disconnect
    }
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Disconnected [llength $::macro_clock_pins] macro clock pins and [llength $::macro_gates] gates for the tree build"

# Let the legalizer move a cell up to 60 um. A buffer that repair puts at a
# macro pin has no row beside it and must move down to the band, which can
# be farther than the default of 100 rows.
if {[info commands ::orfs_detailed_placement] eq ""} {
  rename ::detailed_placement ::orfs_detailed_placement
  proc ::detailed_placement {args} {
    ::orfs_detailed_placement -max_displacement {30 60} {*}$args
  }
}

# Hand-off abstract and netlist

set results $::env(RESULTS_DIR)
set views $::env(VIEW_DIR)
file mkdir $views

# Put a header line on a written view
proc stamp {path comment} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts -nonewline $file "$comment\n$text"
  close $file
  puts "views: wrote $path"
}

read_db $results/6_final.odb
set block [ord::get_db_block]

# Drop the M8 and M9 straps and their vias from this session's copy. The
# abstract writer would turn them into obstructions that cover the supply
# pins, which are the same straps, and leave the top no way in.
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in {M8 M9}} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
}
puts "views: dropped $dropped strap and via shapes on M8 and M9 from the abstract"

# Write the abstract with M1 to M7 blocked whole
write_abstract_lef -bloat_occupied_layers $views/lltx.lef
stamp $views/lltx.lef "# Written by flow/views_abstract.tcl"

# Write the netlist without the fill, decap and tap cells, which have no
# signal pin
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
set physical [lsort $physical]
puts "views: leaving [join $physical {, }] out of the netlist"
write_verilog -remove_cells $physical $views/lltx.v
stamp $views/lltx.v "// Written by flow/views_abstract.tcl"

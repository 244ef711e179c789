# Macros and power grid of a database, for the ECO steps' frozen check

# Writes one line for each macro (name, master, place, orientation, status)
# and one for each shape of the supply nets, sorted, to FROZEN_DUMP. With
# FROZEN_DAMAGE set, one macro is moved by one site and one strap is
# removed first, for the check's failing case.
read_db $::env(FROZEN_ODB)
set block [ord::get_db_block]
set lines {}

# Damage the copy in memory
if {[info exists ::env(FROZEN_DAMAGE)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 54}] $y
      puts "frozen: damaged [$inst getName] (moved by one site)"
      break
    }
  }
  set net [$block findNet VDD]
  set wire [lindex [$net getSWires] 0]
  set box [lindex [$wire getWires] 0]
  odb::dbSBox_destroy $box
  puts "frozen: damaged VDD (one shape removed)"
}

# List the macros
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lines [list macro [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    incr macros
  }
}

# List the supply shapes
set shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set layer [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend lines [list shape [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr shapes
    }
  }
}
if {$macros == 0 || $shapes == 0} {
  puts "frozen: FAIL $::env(FROZEN_ODB) has $macros macros and $shapes supply shapes"
  exit 1
}
set channel [open $::env(FROZEN_DUMP) w]
puts $channel [join [lsort $lines] \n]
close $channel
puts "frozen: $::env(FROZEN_ODB): $macros macros, $shapes supply shapes"

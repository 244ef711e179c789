# Damaged floorplan for the check's failing case

# Turn one south macro to R0 and shift a north macro half out of the core
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $srams]
set south [lindex $srams 0]
set north [lindex $srams end]
$south setPlacementStatus PLACED
$south setOrient R0
$north setPlacementStatus PLACED
lassign [$north getLocation] x y
$north setLocation $x [expr {$y + [[$north getBBox] getDY] / 2}]
puts "Damaged [$south getName] (R0 in the south row) and [$north getName] (half outside the core)"

# Move one spare gate of the mode group far from its registers and drop
# one spare flop of the ready group
set spare [$block findInst spare_mode_nand2x1_0]
$spare setPlacementStatus PLACED
$spare setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
odb::dbInst_destroy [$block findInst spare_ready_flop_0]
puts "Damaged spare_mode_nand2x1_0 (moved to the core corner) and removed spare_ready_flop_0"
write_db $::env(DAMAGED)

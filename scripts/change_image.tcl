# Cell and wire dump for the picture of a changed area

read_db $::env(IMAGE_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [split $::env(IMAGE_WINDOW) ,] x0 y0 x1 y1
set out [open $::env(IMAGE_DUMP) w]

proc inside {box x0 y0 x1 y1 dbu} {
  expr {[$box xMax] / $dbu > $x0 && [$box xMin] / $dbu < $x1 && [$box yMax] / $dbu > $y0 && [$box yMin] / $dbu < $y1}
}

# Write the cells in the window
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![inside $box $x0 $y0 $x1 $y1 $dbu] || [string match "FILL*" [[$inst getMaster] getName]]} {
    continue
  }
  puts $out "cell [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getName]"
}

# Write the wire segments of the listed nets
set names [split [string trim [read [open $::env(IMAGE_NETS)]]] \n]
set path_shape [odb::dbWirePathShape]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "change image: FAIL net $name has no wire"
    exit 1
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $out "wire [[$shape getTechLayer] getName] [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}] $name"
      }
    }
  }
}
close $out

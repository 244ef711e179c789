# ECO net routing steps

# Read a list of names, one a line
proc eco_route_read_list {file} {
  set names {}
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
      lappend names $name
    }
  }
  close $channel
  return $names
}

# Describe a wire as the list of its decoder records. Junction ids are the
# positions in the wire's own opcode stream, so a faithful replay gives the
# same ids, and the records of source and copy compare equal.
proc eco_route_wire_records {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set records {}
  while {1} {
    set opcode [$decoder next]
    set id [$decoder getJunctionId]
    switch $opcode {
      0 {
        set record [list path $id [[$decoder getLayer] getName] [$decoder getWireType]]
        lappend record [eco_route_decode_rule $decoder]
      }
      1 {
        set record [list junction $id [$decoder getJunctionValue] [$decoder getWireType]]
        lappend record [eco_route_decode_rule $decoder]
        set point [$decoder next]
        if {$point == 5} {
          lappend record [lindex [$decoder getPoint_ext] 2]
        } elseif {$point == 4} {
          lappend record {}
        } else {
          error "wire of [[$wire getNet] getName]: junction at $id is followed by opcode $point"
        }
      }
      2 - 3 {
        set kind [expr {$opcode == 2 ? "short" : "vwire"}]
        set record [list $kind $id [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        lappend record [eco_route_decode_rule $decoder]
      }
      4 {
        set record [list point $id {*}[$decoder getPoint]]
      }
      5 {
        set record [list point_ext $id {*}[$decoder getPoint_ext]]
      }
      6 {
        set record [list via $id [[$decoder getVia] getName]]
      }
      7 {
        set record [list tech_via $id [[$decoder getTechVia] getName]]
      }
      8 {
        set record [list rect $id {*}[eco_route_rect $wire $id]]
      }
      9 {
        set iterm [$decoder getITerm]
        set record [list iterm $id [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        set record [list bterm $id [[$decoder getBTerm] getName]]
      }
      12 {
        break
      }
      default {
        error "wire of [[$wire getNet] getName]: unexpected opcode $opcode at $id"
      }
    }
    lappend records $record
  }
  return $records
}

# Read a patch's offsets from the wire data. The decoder's getRect has no
# Tcl binding for its output arguments.
proc eco_route_rect {wire index} {
  lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}
}

# Take the rule record that may follow a path start
proc eco_route_decode_rule {decoder} {
  if {[$decoder peek] != 11} {
    return {}
  }
  $decoder next
  set rule [$decoder getRule]
  list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]
}

# Find a via by name, in the technology first
proc eco_route_find_via {block name} {
  set via [[$block getTech] findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  $block findVia $name
}

# Find a layer rule of a non-default rule
proc eco_route_find_rule {block rule} {
  if {$rule eq ""} {
    return NULL
  }
  lassign $rule ndr_name layer_name
  set ndr [$block findNonDefaultRule $ndr_name]
  if {$ndr eq "NULL"} {
    set ndr [[$block getTech] findNonDefaultRule $ndr_name]
  }
  if {$ndr eq "NULL"} {
    error "non-default rule $ndr_name not found"
  }
  $ndr getLayerRule [[$block getTech] findLayer $layer_name]
}

# Encode a net's wire from its records
proc eco_route_encode {block net records} {
  set tech [$block getTech]
  if {[$net getWire] ne "NULL"} {
    error "net [$net getName] already has a wire"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach record $records {
    set args [lassign $record kind id]
    switch $kind {
      path {
        lassign $args layer type rule
        set layer [$tech findLayer $layer]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [eco_route_find_rule $block $rule]
        }
      }
      junction {
        lassign $args junction type rule ext
        if {$rule ne "" && $ext ne ""} {
          $encoder newPathExt $junction $ext $type [eco_route_find_rule $block $rule]
        } elseif {$rule ne ""} {
          $encoder newPath $junction $type [eco_route_find_rule $block $rule]
        } elseif {$ext ne ""} {
          $encoder newPathExt $junction $ext $type
        } else {
          $encoder newPath $junction $type
        }
      }
      short - vwire {
        lassign $args junction layer type rule
        set command [expr {$kind eq "short" ? "newPathShort" : "newPathVirtualWire"}]
        set layer [$tech findLayer $layer]
        if {$rule eq ""} {
          $encoder $command $junction $layer $type
        } else {
          $encoder $command $junction $layer $type [eco_route_find_rule $block $rule]
        }
      }
      point {
        $encoder addPoint {*}$args
      }
      point_ext {
        $encoder addPoint {*}$args
      }
      via - tech_via {
        set via [eco_route_find_via $block [lindex $args 0]]
        if {$via eq "NULL"} {
          error "net [$net getName]: via [lindex $args 0] not found"
        }
        if {$kind eq "via"} {
          $encoder addVia $via
        } else {
          $encoder addTechVia $via
        }
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst_name mterm_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $mterm_name]] eq "NULL"} {
          error "net [$net getName]: pin $inst_name/$mterm_name not found"
        }
        $encoder addITerm $iterm
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
    }
  }
  $encoder end
}

# Make a net special, with its wire's shapes as special wiring, and drop
# its guides, which the router would otherwise check against it. Segments
# and vias come from the path iterator, and patches from the decoder,
# because the iterator leaves patches out.
proc eco_route_hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }

    set layer NULL
    set x 0
    set y 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      switch $opcode {
        0 - 1 - 2 - 3 - 6 - 7 {
          set layer [$decoder getLayer]
        }
        4 {
          lassign [$decoder getPoint] x y
        }
        5 {
          lassign [$decoder getPoint_ext] x y
        }
        8 {
          lassign [eco_route_rect $wire [$decoder getJunctionId]] dx1 dy1 dx2 dy2
          odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
            [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
}

# Digest every signal net's wire, except the listed ones
proc eco_route_digest {block skip} {
  set digest {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set digest [$net getName] none
    } else {
      dict set digest [$net getName] [zlib crc32 [eco_route_wire_records $wire]]
    }
  }
  return $digest
}

# Mark the 2 um bins within a reach (um) of the routed nets' guides
proc eco_route_bins {block routed reach} {
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set bins [dict create size $bin]
  dict for {name net} $routed {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set i [expr {([$box xMin] - $reach) / $bin}]} {$i <= ([$box xMax] + $reach) / $bin} {incr i} {
        for {set j [expr {([$box yMin] - $reach) / $bin}]} {$j <= ([$box yMax] + $reach) / $bin} {incr j} {
          dict set bins $i,$j 1
        }
      }
    }
  }
  return $bins
}

# Tell whether a box touches a marked bin
proc eco_route_in_bins {bins box} {
  set bin [dict get $bins size]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      if {[dict exists $bins $i,$j]} {
        return 1
      }
    }
  }
  return 0
}

# Strip the scratch block to the area within the margin (um) of the routed
# nets' guides: special wiring, supplies included, and cells that stand
# wholly outside it are removed. Only shapes near the new wires matter to
# the router, and the rest cost it memory.
proc eco_route_prune {block routed margin} {
  set bins [eco_route_bins $block $routed $margin]

  # Rebuild the special wiring with the shapes inside. Destroying shapes
  # one at a time takes quadratic time in a large special wire.
  set kept 0
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      set shapes {}
      foreach sbox [$swire getWires] {
        if {![eco_route_in_bins $bins $sbox]} {
          incr removed
        } elseif {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lappend shapes [list $via {*}[$sbox getViaXY] [$sbox getWireShapeType]]
        } else {
          lappend shapes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
            [$sbox getWireShapeType] [$sbox getDirection]]
        }
      }
      set type [$swire getWireType]
      odb::dbSWire_destroy $swire
      set swire [odb::dbSWire_create $net $type]
      foreach shape $shapes {
        odb::dbSBox_create $swire {*}$shape
        incr kept
      }
    }
  }

  # Remove the cells outside
  set cells 0
  foreach inst [$block getInsts] {
    if {![eco_route_in_bins $bins [$inst getBBox]]} {
      odb::dbInst_destroy $inst
      incr cells
    }
  }
  puts "ECO route: [expr {[dict size $bins] - 1}] bins of 2 um kept, $removed special shapes and $cells cells removed, $kept shapes kept"
  return $bins
}

# Check that every routed shape lies within the reach (um) of the guides
proc eco_route_check_reach {block routed reach} {
  set bins [eco_route_bins $block $routed $reach]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set stray {}
  dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![eco_route_in_bins $bins $shape]} {
          lappend stray $name
        }
      }
    }
  }
  if {[llength $stray]} {
    error "[llength [lsort -unique $stray]] nets have wires farther than $reach um from their guides: [lrange [lsort -unique $stray] 0 9]"
  }
}

# Give a wire's records every path as FIXED, the wire type that the router
# reads as a net it must not rip up
proc eco_route_fixed_records {records} {
  set out {}
  foreach record $records {
    switch [lindex $record 0] {
      path - junction {
        lset record 3 FIXED
      }
      short - vwire {
        lset record 4 FIXED
      }
    }
    lappend out $record
  }
  return $out
}

# Route the listed nets in a scratch session read from DEF, with every other
# net held, and write the routed wires' records. The router crashes at its
# end (in updateDbAccessPoints) on a session read from the routed database,
# so the block comes in as DEF.
#
# hold "special": every held net is special wiring. hold "fixed": held
# nets with a shape within near um of the routed nets' guides stay ordinary
# nets with FIXED wires and no guides, which the router neither rips up nor
# routes, and the rest are special wiring. The router's checker counts no
# corner spacing against special wiring: on ECO 2's second-round database
# it found 16 corner-spacing markers beside the MODE spare cells with the
# held nets as ordinary wires, FIXED or not, and none with the same wires
# as special wiring.
proc eco_route_scratch {lefs def net_file wire_file work margin hold near} {
  if {$hold ni {special fixed}} {
    error "hold must be special or fixed, not \"$hold\""
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]

  # Look up the nets to route
  set routed {}
  foreach name [eco_route_read_list $net_file] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name $net
  }

  # Remove the fillers, which have no signal pins
  remove_fillers


  # Hold every other net, as special wiring for the global router, and keep
  # the held wires' records for the nets that go back to ordinary wiring
  set start [clock seconds]
  set held 0
  set saved {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
      if {$hold eq "fixed" && [$net getWire] ne "NULL"} {
        dict set saved [$net getName] [eco_route_wire_records [$net getWire]]
      }
      eco_route_hold_net $net
      incr held
    }
  }
  puts "ECO route: $held held nets converted to special wiring in [expr {[clock seconds] - $start}] s"

  # Set the route stage's layers and adjustments
  set_routing_layers -signal M2-M7 -clock M4-M7
  source $::env(LLTX_ROOT)/flow/route_pre.tcl

  # Route the listed nets alone
  set start [clock seconds]
  global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $work/congestion.rpt -verbose
  puts "ECO route: global route took [expr {[clock seconds] - $start}] s"

  # Give the held nets near the routed nets' guides their wires back, as
  # ordinary FIXED wiring without guides
  if {$hold eq "fixed"} {
    set near_bins [eco_route_bins $block $routed $near]
    set restored 0
    dict for {name records} $saved {
      set net [$block findNet $name]
      set inside 0
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[eco_route_in_bins $near_bins $sbox]} {
            set inside 1
            break
          }
        }
      }
      if {!$inside} {
        continue
      }
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      $net clearGuides
      eco_route_encode $block $net [eco_route_fixed_records $records]
      incr restored
    }
    puts "ECO route: $restored held nets within $near um of the routed nets' guides back as ordinary FIXED wiring"
  }
  eco_route_prune $block $routed $margin
  set start [clock seconds]
  set iterations [expr {[info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : 64}]
  detailed_route -output_drc $work/drc.rpt -output_maze $work/maze.log \
    -droute_end_iter $iterations -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "ECO route: detailed route took [expr {[clock seconds] - $start}] s, $violations violations"
  if {$violations > 0} {
    # Name the held nets in the violations, so that the next attempt routes them too
    set release {}
    set channel [open $work/drc.rpt r]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        # Read as a list, the report's escaped brackets lose their
        # backslashes, which the database's names keep
        foreach source $sources {
          set name [string map {\[ \\[ \] \\]} [regsub {^net:} $source {}]]
          set net [$block findNet $name]
          if {$net ne "NULL" && ![dict exists $routed $name] && [$net getSigType] ni {POWER GROUND}} {
            lappend release $name
          }
        }
      }
    }
    close $channel
    set channel [open $work/release.txt w]
    puts $channel [join [lsort -unique $release] \n]
    close $channel
    error "detailed route ended with $violations violations, see $work/drc.rpt; held nets in them: [lsort -unique $release]"
  }

  # Check that the router kept to the kept area, with room for spacing
  eco_route_check_reach $block $routed [expr {$margin - 1}]

  # Write the routed wires
  set channel [open $wire_file w]
  dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      puts $channel [list $name [eco_route_wire_records $wire]]
    }
  }
  close $channel
}

# Compare two wire digests, and fail on any difference
proc eco_route_compare {before after} {
  set changed {}
  dict for {name value} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $value} {
      lappend changed $name
    }
  }
  dict for {name value} $after {
    if {![dict exists $before $name]} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "ECO route: wires of [llength $changed] held nets changed: [lrange $changed 0 9]"
  }
  puts "ECO route: wires of [dict size $before] held nets compared, none changed"
}

# Report the rule markers around the routed nets in the whole block, where
# every wire is an ordinary net, by the router's own checker. Returns the
# markers between a routed net and another net, each as its layer and box
# in microns. Markers whose only source is one routed net (spacing and
# end-of-line rules between shapes of that net) are listed and not
# returned: the scratch router reported none of them, routing such a net
# again gave the same wire (ECO 2, round 3), and sign-off's routing check
# and deck passed the same kind of marker on one net at x = 219.42 um on
# ECO 1's signed-off database (_14690_) and on ECO 2's run ECO 2d
# (_14651_).
proc eco_route_check_drc {block routed work} {
  set units [$block getDbUnitsPerMicron]
  set margin [expr {3 * $units}]
  set report $work/check_drc.rpt
  file delete $report
  set total 0
  set found {}
  set own {}
  set nets {}
  # One window around each routed net's pins, so that far apart nets do
  # not make one large window
  dict for {name net} $routed {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    if {![llength $xs]} {
      error "ECO route: routed net $name has no pins"
    }
    set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    set file $work/check_drc_net.rpt
    file delete $file
    drt::check_drc -box $window -output_file $file -marker_name eco_check
    if {![file exists $file]} {
      error "ECO route: the rule check wrote no report for $name"
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set out [open $report a]
    puts -nonewline $out $text
    close $out
    set pattern {violation type:\s*([^\n]*)\n\s*srcs:\s*([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    set markers [regexp -all -inline $pattern $text]
    set listed [regexp -all {violation type:} $text]
    if {[llength $markers] != 8 * $listed} {
      error "ECO route: [expr {$listed - [llength $markers] / 8}] rule markers of $file not parsed"
    }
    foreach {match type sources x1 y1 x2 y2 layer} $markers {
      incr total
      # Read the names from the line's text, not as a Tcl list, which
      # would drop the escapes of bus brackets
      set touches 0
      foreach {m other} [regexp -all -inline {net:(\S+)} $sources] {
        if {[dict exists $routed $other]} {
          set touches 1
        }
      }
      if {$touches && [llength [lsort -unique [regexp -all -inline {\S+} $sources]]] == 1} {
        dict set own [list $layer $x1 $y1 $x2 $y2] "$type: $sources"
      } elseif {$touches} {
        dict set found [list $layer $x1 $y1 $x2 $y2] "$type: $sources"
        foreach {m other} [regexp -all -inline {net:(\S+)} $sources] {
          dict set nets $other 1
        }
      }
    }
  }
  # The nets named in those markers, for the caller
  set ::eco_route_marker_nets [dict keys $nets]
  puts "ECO route: rule check of the routed nets' windows: $total markers, [dict size $found] distinct ones between a routed net and another, [dict size $own] on one routed net alone"
  dict for {key text} $found {
    puts "ECO route:   $text at $key"
  }
  dict for {key text} $own {
    puts "ECO route:   one net, not judged here: $text at $key"
  }
  return [dict keys $found]
}

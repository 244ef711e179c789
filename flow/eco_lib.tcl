# Routed-database ECO steps

# Extract a database file in a session of its own, then annotate its wires
# at both corners. The extractor rewrites every wire of the database that it
# runs on and drops the router's patches, and the router reads the rewritten
# wires as about a million shorts and area errors, so it never runs in the
# session that edits and routes.
proc eco_extract {odb spef} {
  set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  puts "ECO: extracting $odb"
  exec openroad -no_splash -threads 1 >@ stdout 2>@ stderr << [subst -nocommands {
    if {[catch {
      read_db $odb

      # Set the kit's via resistances (ohms) on the cut layers
      foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer \$layer] setResistance \$ohms
      }

      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rules
      write_spef $spef
    } message]} {
      puts stderr "Error: \$message"
      exit 1
    }
    exit
  }]
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Report the worst slack and its total at both corners
proc eco_report_slack {label} {
  foreach corner {slow fast} {
    puts [format "ECO: %s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Describe a master by its size and pin shapes. The threshold-voltage
# flavors of a cell share one, so a flavor swap stays locked in legalization.
proc eco_footprint {master} {
  set name [$master getName]
  if {![info exists ::eco_footprints($name)]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list [$mterm getName] [lsort $shapes]]
    }
    set ::eco_footprints($name) [list [$master getWidth] [$master getHeight] [lsort $pins]]
  }
  return $::eco_footprints($name)
}

# Describe a cell by footprint, place and orientation
proc eco_cell_key {inst} {
  list [eco_footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]
}

# Describe a net by its pins
proc eco_net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Open the routed block for edits. Fillers go, and the cells and nets are
# recorded, so that the changes can be found after the edits.
proc eco_begin {} {
  set block [ord::get_db_block]

  # Set the route stage's layers and adjustments
  set_routing_layers -signal M2-M7 -clock M4-M7
  source $::env(LLTX_ROOT)/flow/route_pre.tcl

  # Note the filler masters, then remove the fillers
  set fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} {
      lappend fillers [$master getName]
    }
  }
  remove_fillers

  # Record every cell and every signal net
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [eco_cell_key $inst]
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [eco_net_key $net]
    }
  }
  puts "ECO: [dict size $cells] cells and [dict size $nets] nets recorded, [llength $fillers] filler masters"

  global_route -start_incremental
  dict create cells $cells nets $nets fillers $fillers
}

# List the cells that are new, resized or moved since eco_begin
proc eco_changed_cells {state} {
  set cells [dict get $state cells]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [eco_cell_key $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the new and resized cells alone. Every other placed cell is
# locked for the legalizer and placed again after it.
proc eco_legalize {state} {
  set changed [eco_changed_cells $state]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: legalizing [llength $changed] cells, [llength $locked] locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Connect the new cells' supplies
  global_connect
}

# List the signal nets whose pins changed or moved since eco_begin
proc eco_changed_nets {state} {
  set nets [dict get $state nets]
  set changed {}
  foreach inst [eco_changed_cells $state] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $changed $name]
        && (![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_key $net])} {
      dict set changed $name $net
    }
  }
  dict values $changed
}

# List the signal nets with two pins or more that have no wires
proc eco_unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      lappend unrouted $net
    }
  }
  return $unrouted
}

# Route the changed nets again with the route stage's settings, then fill
# the rows and connect the supplies. The resizer has already dropped the
# wires of every net on a cell that it swapped, flavor swaps included.
proc eco_route {state} {
  foreach net [eco_changed_nets $state] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength [eco_unrouted_nets]] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt

  # Route with the route stage's own arguments. Its first pass visits every
  # tile of the block, so it takes about as long as the route stage's first
  # pass, however small the change.
  set start [clock seconds]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_eco_maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  set violations [drt::detailed_route_num_drvs]
  puts "ECO: detailed route took [expr {[clock seconds] - $start}] s, $violations violations"
  if {$violations > 0} {
    error "ECO: detailed route ended with $violations violations"
  }

  filler_placement [dict get $state fillers]
  global_connect
  check_placement -verbose

  set unrouted [llength [eco_unrouted_nets]]
  if {$unrouted > 0} {
    error "ECO: $unrouted nets have no wires"
  }
}

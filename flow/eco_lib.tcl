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

# Hand-off parasitics

set results $::env(RESULTS_DIR)
set views $::env(VIEW_DIR)
file mkdir $views

read_db $results/6_final.odb

# Set the kit's via resistances (ohms) on the cut layers
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's one rule set, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/lltx_SS.spef
puts "views: wrote $views/lltx_SS.spef"

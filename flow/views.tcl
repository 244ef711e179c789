# Hand-off timing model of one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# Read this corner's Liberty alone. With several corners loaded, the fast
# model took the slow clock-to-output. The SRAM has a typical view only.
suppress_message STA 1212
suppress_message STA 1140
# Stepping B holds RVT cells as well. The FF corner has a second
# SIMPLE_RVT library; the first of each group is read, as sign-off does.
set groups {}
foreach flavor {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_*.lib*]] {
    regexp {asap7sc7p5t_([A-Z]+_[A-Z]*VT)_} [file tail $lib] -> group
    if {![string match {*DFFHQN[HV]*} $lib] && $group ni $groups} {
      lappend groups $group
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db $results/6_final.odb
read_spef $views/lltx_$corner.spef

# Read the functional constraints without their port drivers.
# write_timing_model counts the clock port's driver into every arc, and the
# top gives each input its own driver.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/lltx_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set model $views/lltx_$corner.lib
write_timing_model -library_name lltx_$corner -cell_name lltx $model

# Turn the supply ports into supply pins, which the model writes as plain
# inputs, and put the generator at the top
set file [open $model]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pg_type [dict get {POWER primary_power GROUND primary_ground} $type]
  set pin "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set pg_pin "    pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : $name;\n    \}\n"
  if {[string first $pin $text] < 0} {
    error "views: supply port $name is not in the model as expected"
  }
  set text [string map [list $pin $pg_pin] $text]
  append supplies [format "  voltage_map (%s, %s);\n" $name [expr {$type eq "POWER" ? $volts : "0.0"}]]
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$supplies" text
set file [open $model w]
puts -nonewline $file "/* Written by flow/views.tcl */\n$text"
close $file
puts "views: wrote $model"

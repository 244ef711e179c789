# Worst paths of the final database

# Lists the worst setup and hold paths of one mode at one corner, timed on
# sign-off's extracted wires, one corner a session as sign-off times them.
# PATH_SPEF is the folder of sign-off's SPEF files, PATH_MODE the mode
# (func or shift), PATH_CORNER the corner (SS, TT or FF), PATH_COUNT the
# number of paths and PATH_WORK a scratch folder.
source flow/setup.tcl
set spef $::env(PATH_SPEF)/$::env(PATH_CORNER).spef
set mode $::env(PATH_MODE)
set corner $::env(PATH_CORNER)
set work $::env(PATH_WORK)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
if {![file exists $spef]} {
  fail "worst paths: $spef not found"
  verdict "Worst paths"
}

# Take one Liberty file of each group and flavor, the oldest where the kit
# has two (the FF corner has a second SIMPLE_RVT), as sign-off does
set libs {}
set groups {}
foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_*.lib*]] {
  regexp {asap7sc7p5t_([A-Z]+_[A-Z]*VT)_} [file tail $lib] -> group
  if {![string match *_FAKE* $lib] && $group ni $groups} {
    lappend groups $group
    lappend libs $lib
  }
}
if {[llength $libs] != 15} {
  fail "worst paths: [llength $libs] Liberty files of corner $corner found, 15 expected"
  verdict "Worst paths"
}

# Drop the clock gates' enable conditions in a copy of each register
# library. With them, OpenSTA passes no clock edge through a gate whose
# enable is held, and the registers behind it go untimed.
file mkdir $work
suppress_message STA 1212
foreach lib $libs {
  if {[string match *_SEQ_* $lib]} {
    set text [exec zcat -f $lib]
    set copy $work/[file rootname [file tail $lib]].lib
    if {[file extension $lib] ne ".gz"} {
      set copy $work/[file tail $lib]
    }
    set removed [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    puts "worst paths: $removed clock-gate conditions dropped from [file tail $lib]"
    set lib $copy
  }
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Time the final database on sign-off's wires. The wires are read before
# the constraints, since the port delays count from the mean clock arrival
# as annotated when the constraints are read. The other way round, the FF
# hold on the slot inputs read -6.1 ps where sign-off read +2.8 ps.
read_db $results/6_final.odb
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/lltx_$mode.sdc

# List the paths, one per endpoint
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "worst paths: no $check path found at $corner"
    continue
  }
  puts "Worst $check paths of mode $mode at $corner:"
  puts [format "  %9s  %-50s %s" "slack ps" startpoint endpoint]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    puts [format "  %9.1f  %-50s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts [format "worst paths: %s %s %s worst slack %.1f ps" $mode $corner $check [get_property [lindex $paths 0] slack]]
}
verdict "Worst paths"

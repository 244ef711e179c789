# Worst paths of the final database

# Reads the final database with sign-off's extracted wires and lists the
# worst setup and hold paths of one mode at the SS and FF corners, for the
# run records. PATH_SPEF is the folder of sign-off's SS.spef and FF.spef,
# PATH_MODE the mode (func or shift), PATH_COUNT the number of paths.
source flow/setup.tcl
set spef $::env(PATH_SPEF)
set mode $::env(PATH_MODE)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
foreach corner {SS FF} {
  if {![file exists $spef/$corner.spef]} {
    fail "worst paths: $spef/$corner.spef not found"
    verdict "Worst paths"
  }
}

read_corners $platform
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/lltx_$mode.sdc
read_spef -corner slow $spef/SS.spef
read_spef -corner fast $spef/FF.spef

# List the paths, one per endpoint
foreach {corner delay} {slow max fast min} {
  puts "Worst $delay paths of mode $mode at the $corner corner:"
  puts [format "  %9s  %-50s %s" "slack ps" startpoint endpoint]
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "worst paths: no $delay path found at $corner"
  }
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    puts [format "  %9.1f  %-50s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
verdict "Worst paths"

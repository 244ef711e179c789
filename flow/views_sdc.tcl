# Hand-off constraints of one mode

source flow/setup.tcl
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)

# Load both corners, so that the port budgets take the register nearest
# the mean clock arrival at each
read_corners $platform
read_db $results/6_final.odb
read_spef -corner slow $views/lltx_SS.spef
read_spef -corner fast $views/lltx_FF.spef

set ::clock_tree_built 1
read_sdc constraints/lltx_$mode.sdc

set written $views/lltx_$mode.sdc
write_sdc -no_timestamp $written

# Put the generator at the top
set file [open $written]
set text [read $file]
close $file
set file [open $written w]
puts -nonewline $file "# Written by flow/views_sdc.tcl\n$text"
close $file
puts "views: wrote $written"

# Threshold-voltage swap on an ECO step's routed database

# The step's new logic loads start cells on the pointer loop, and at
# sign-off the paths through them missed setup by a few picoseconds where
# the placement estimate showed none. Here the routed wires are extracted
# with the flow's rules, and the cells on the paths under the margin swap
# to SLVT and nothing else: a flavor swap keeps the cell's size and pins,
# so no wire changes. The stage fails if setup is not met at SS or hold not
# met at FF on its own extraction after the swap (hold: below 0 or below
# its value before). ECO_VT_INPUT, ECO_VT_OUTPUT, ECO_VT_WORK; ECO_VT_MARGIN (ps).

source $::env(LLTX_ROOT)/flow/setup.tcl
source $::env(LLTX_ROOT)/flow/eco_lib.tcl
set input $::env(ECO_VT_INPUT)
set output $::env(ECO_VT_OUTPUT)
set work $::env(ECO_VT_WORK)
set margin $::env(ECO_VT_MARGIN)
file mkdir $work

# Read the constraints after the wires, since the port delays count from
# the mean clock arrival as annotated when the constraints are read. Read
# before the wires, the FF hold on the slot inputs was 9 ps below sign-off's.
read_corners $platform
read_db $input
source $platform/setRC.tcl
eco_extract $input $work/before.spef
set ::clock_tree_built 1
read_sdc $::env(LLTX_ROOT)/constraints/lltx_func.sdc
eco_report_slack "routed slack before"
set hold_before [sta::worst_slack -corner fast -min]

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# repair_timing -sequence vt_swap stopped on signal 11 in this OpenROAD,
# so the cells on each path under the margin swap here, in rounds: every
# combinational cell of the LVT flavor that has an SLVT twin
set block [ord::get_db_block]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lassign [sta::sta_to_db_pin $pin] iterm bterm
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $master] || [[$inst getMaster] isSequential] || [string match ICG* $master] || [string match TAP* $master]} {
        continue
      }
      set twin [regsub {_L$} $master {_SL}]
      if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        continue
      }
      replace_cell [$inst getName] $twin
      incr count
    }
  }
  puts "ECO VT: round $round: [llength $paths] paths under $margin ps, $count cells swapped"
  if {!$count} {
    break
  }
}
eco_report_slack "routed slack after"

# Only flavors may change: the same cell in another threshold voltage
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    error "ECO VT: $name is new"
  }
  set before [dict get $masters $name]
  if {$now ne $before} {
    if {[regsub {_ASAP7_75t_(L|SL)$} $now {} ] ne [regsub {_ASAP7_75t_(L|SL)$} $before {}]} {
      error "ECO VT: $name changed from $before to $now, not only its flavor"
    }
    puts "ECO VT: $name $before -> $now"
    incr swapped
  }
}
puts "ECO VT: $swapped cells swapped to another flavor"

set setup [sta::worst_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
if {$setup < 0 || $hold < min(0, $hold_before)} {
  error "ECO VT: after the swap, setup at SS is [format %.1f $setup] ps and hold at FF [format %.1f $hold] ps on the flow's extraction"
}
write_db $output
puts "ECO VT: wrote $output"

# ECO routing of changed nets

source $::env(LLTX_ROOT)/flow/eco_route_lib.tcl
set start [clock seconds]

set input $::env(ECO_ROUTE_INPUT)
set output $::env(ECO_ROUTE_OUTPUT)
set net_file $::env(ECO_ROUTE_NETS)
set threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 4}]
set work [expr {[info exists ::env(ECO_ROUTE_WORK)] ? $::env(ECO_ROUTE_WORK) : "[file rootname $output]_eco_route"}]
file mkdir $work

read_db $input
set block [ord::get_db_block]

# Check the nets to route, and clear any wire left on them
set names [eco_route_read_list $net_file]
set listed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: net $name not found"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "ECO route: net $name is a supply net"
  }
  if {[$net getWire] ne "NULL"} {
    puts "ECO route: net $name still had a wire, destroyed"
    odb::dbWire_destroy [$net getWire]
  }
  dict set listed $name $net
}
puts "ECO route: [dict size $listed] nets to route"

# Digest every other signal net's wire
set before [eco_route_digest $block $listed]

# Route in a scratch session and splice the wires into the block. Held
# nets named in the router's markers are released and routed too, up to
# three rounds.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $lef_dir/[[$block getTech] getName].lef]
foreach lib [[ord::get_db] getLibs] {
  lappend lefs $lef_dir/[$lib getName].lef
}
foreach lef $lefs {
  if {![file exists $lef]} {
    error "ECO route: $lef not found"
  }
}
set def $work/input.def
set wire_file $work/wires.tcl
set margin [expr {[info exists ::env(ECO_ROUTE_MARGIN)] ? $::env(ECO_ROUTE_MARGIN) : 5}]
# How the scratch session holds the other nets (flow/eco_route_lib.tcl):
# "special" or "fixed", and for "fixed" the reach (um) of the ordinary ones
if {![info exists ::env(ECO_ROUTE_HOLD)]} {
  error "ECO route: ECO_ROUTE_HOLD is not set"
}
set hold $::env(ECO_ROUTE_HOLD)
set near [expr {[info exists ::env(ECO_ROUTE_NEAR)] ? $::env(ECO_ROUTE_NEAR) : 1}]
set lib $::env(LLTX_ROOT)/flow/eco_route_lib.tcl
set route_list $work/nets.txt

# Nets join the routing: they are listed (so that the final checks cover
# them and the digest of held wires leaves them out), and they lose their
# wires for the next round, as do the listed nets routed again
proc release_nets {block names} {
  upvar listed listed before before todo todo
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO route: net $name not found"
    }
    dict set listed $name $net
    dict set todo $name $net
    dict unset before $name
  }
  dict for {name net} $todo {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Each round routes the nets of todo in a scratch session, every other wire
# held, and splices their wires into the block. A round whose router ends
# with violations releases the held nets in them, and all of todo is routed
# again. After a splice the router's own checker runs around every listed
# net in the whole block: the scratch session's router counts no corner
# spacing against held nets that it sees as special wiring, so a marker
# that touches a listed net sends that net and the held nets in the marker
# (clock nets excepted) to the next round, with every other wire held, the
# listed ones included.
set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 6}]
set todo $listed
for {set round 1} {1} {incr round} {
  write_def $def
  set router_start [clock seconds]
  file delete $wire_file $work/release.txt
  set channel [open $route_list w]
  puts $channel [join [dict keys $todo] \n]
  close $channel
  set failed [catch {exec openroad -no_splash -threads $threads >@ stdout 2>@ stderr << [subst -nocommands {
    source $lib
    if {[catch {eco_route_scratch {$lefs} $def $route_list $wire_file $work $margin $hold $near} message]} {
      puts stderr "Error: \$message"
      exit 1
    }
    exit
  }]} message]
  puts "ECO route: round $round: [dict size $todo] nets, scratch session took [expr {[clock seconds] - $router_start}] s"
  if {$failed} {
    set release {}
    if {[file exists $work/release.txt]} {
      set channel [open $work/release.txt r]
      # One name a line: a bus bit keeps its escaped brackets
      set release [split [string trim [read $channel]] \n]
      close $channel
    }
    if {$round >= $rounds || ![llength $release]} {
      error "ECO route: the scratch session failed: $message"
    }
    puts "ECO route: round $round left router violations, [llength $release] held nets released: $release"
    release_nets $block $release
    continue
  }

  # Splice the routed wires into the block
  set wires {}
  set channel [open $wire_file r]
  while {[gets $channel line] >= 0} {
    lassign $line name records
    dict set wires $name $records
  }
  close $channel
  set spliced 0
  dict for {name records} $wires {
    if {![dict exists $todo $name]} {
      error "ECO route: the router returned a wire for $name, which is not routed in this round"
    }
    eco_route_encode $block [dict get $todo $name] $records
    incr spliced
  }
  puts "ECO route: $spliced nets spliced"

  # Compare each spliced wire with the router's
  dict for {name records} $wires {
    if {[eco_route_wire_records [[dict get $todo $name] getWire]] ne $records} {
      error "ECO route: the spliced wire of $name differs from the router's"
    }
  }

  # The rules around the listed nets, every net ordinary, by the router's
  # own checker. On ECO 1's first database with the new patch this check
  # found the two corner-spacing markers that sign-off's routing check and
  # deck then found. Markers between held nets alone are not judged here:
  # the same checker flags some in run 14's database (a corner spacing
  # between _02236_ and _02342_ at 83.79, 71.75 um, for one), which
  # sign-off passes.
  if {[info exists ::env(ECO_ROUTE_NO_CHECK)]} {
    break
  }
  set markers [eco_route_check_drc $block $listed $work]
  if {![llength $markers]} {
    break
  }
  if {$round >= $rounds} {
    error "ECO route: [llength $markers] rule markers touch the routed nets after $round rounds, see $work/check_drc.rpt"
  }
  # With every held net as special wiring the scratch router did not see
  # some of these markers at all: on ECO 2's database a third round routed
  # the same wires and left the same 23 markers. A round that leaves the
  # markers of the round before stops.
  if {[info exists last_markers] && [lsort $markers] eq [lsort $last_markers]} {
    error "ECO route: round $round left the same [llength $markers] rule markers as round [expr {$round - 1}], see $work/check_drc.rpt"
  }
  set last_markers $markers
  set again {}
  foreach name $::eco_route_marker_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ([dict exists $listed $name] || [$net getSigType] ne "CLOCK")} {
      lappend again $name
    }
  }
  set todo {}
  puts "ECO route: round $round: [llength $markers] markers touch the routed nets; [llength $again] nets route again: $again"
  release_nets $block $again
}

# Fill the rows and connect the supplies
set fill_cells {}
if {[info exists ::env(FILL_CELLS)]} {
  set fill_cells $::env(FILL_CELLS)
} else {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    foreach flavor {L SL} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Check that every listed net is routed
set unrouted {}
dict for {name net} $listed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "ECO route: [llength $unrouted] listed nets have no wire: [lrange $unrouted 0 9]"
}

# Check that no other net's wire changed
eco_route_compare $before [eco_route_digest $block $listed]

write_db $output
puts "ECO route: wrote $output in [expr {[clock seconds] - $start}] s"

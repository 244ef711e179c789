# ECO patch placement and timing repair, for a patch of many cells

# Run by `openroad -python` on the database that flow/eco_apply.py wrote
# with ECO_REPAIR=0. The new cells first sit at the middle of the pins that
# they connect, which strings a cone of new cells between its far ends out
# along long wires. Here each new gate moves, in rounds, to the middle of
# its inputs' drivers and its output's loads, the other new gates
# included, so that a cone gathers between its fixed ends; the new gates are then legalized with
# every other cell locked, and sized as in eco_apply.py (repair_design may
# buffer a new gate's net for slew; repair_timing only sizes and swaps
# threshold voltage). New cells are those of the database that its start
# lacks; registers stay on the spare flops that eco_apply.py gave them. A
# new buffer driven by a start cell stays at that cell.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import PLACEMENT_TIMING, free_wires, legalize_alone, read_design, repair_alone

step = os.environ["ECO_STEP"]
start_odb = os.environ["ECO_START_ODB"]
patched_odb = os.environ["ECO_OUT_ODB"]
nets_file = os.environ["ECO_NETS"]
rounds = int(os.environ.get("ECO_PLACE_ROUNDS", "40"))
max_cells = int(os.environ.get("ECO_MAX_CELLS", "300"))


def say(text):
    print(f"eco_timing: {text}", flush=True)


def stop(text):
    print(f"eco_timing: FAILED: {text}", flush=True)
    sys.exit(1)


def tcl(script):
    # Run Tcl, and stop on its error
    result = design.evalTclString(f"if {{[catch {{{script}}} message]}} {{ set message \"ERROR $message\" }} else {{ set message OK }}")
    if not str(result).startswith("OK"):
        stop(f"Tcl: {result}")


start_db = odb.dbDatabase.create()
odb.read_db(start_db, start_odb)
start_names = {inst.getName() for inst in start_db.getChip().getBlock().getInsts()}
tech, design = read_design(patched_odb)
block = design.getBlock()

new = [i for i in block.getInsts() if i.getName() not in start_names]
movable = [i for i in new if not i.getMaster().isSequential()]
say(f"{len(new)} cells new to the start, {len(movable)} gates to place")
nets = [n for n in open(nets_file).read().split() if n]


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


position = {i.getName(): location(i) for i in block.getInsts() if i.isPlaced()}
names = {i.getName() for i in movable}
links = {}
for inst in movable:
    others = []
    # An input pulls toward its net's driver, an output toward its loads:
    # a new gate on a net of many loads is not drawn across all of them
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        for other in net.getITerms():
            if other.getInst() != inst and (other.isOutputSignal() if iterm.isInputSignal() else other.isInputSignal()):
                others.append(other.getInst().getName())
    links[inst.getName()] = [o for o in others if o in position]
    # A new buffer on a start cell's output is that cell's repeater: it sits
    # at the cell, which then drives a short stub, and the buffer the long wire
    if inst.getMaster().getName().startswith("BUF"):
        drivers = [other.getInst().getName() for iterm in inst.getITerms() if iterm.isInputSignal()
                   and iterm.getNet() is not None for other in iterm.getNet().getITerms()
                   if other.isOutputSignal() and other.getInst().getName() in start_names]
        if drivers:
            links[inst.getName()] = drivers
# and its loads are not drawn toward it
repeaters = {name for name, others in links.items() if others and all(o in start_names for o in others)
             and block.findInst(name).getMaster().getName().startswith("BUF")}
for name in links:
    if name not in repeaters:
        links[name] = [o for o in links[name] if o not in repeaters]
for _ in range(rounds):
    for name in sorted(names):
        points = [position[o] for o in links[name]]
        if points:
            position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
for inst in movable:
    x, y = position[inst.getName()]
    box = inst.getBBox()
    inst.setLocation(int(x - box.getDX() / 2), int(y - box.getDY() / 2))
    inst.setPlacementStatus("PLACED")

legalize_alone(block, movable, tcl)

# Size and buffer the new gates with every other cell and net held. A net
# that a start cell drives stays held too: the resizer cannot buffer a net
# with held loads (RSZ-3006), and a patch that needs a repeater on a start
# net places its own buffer.
new_names = {i.getName() for i in new}


def driven_by_new(net):
    return any(iterm.isOutputSignal() and iterm.getInst().getName() in new_names for iterm in net.getITerms())


free_nets = {net for net in (block.findNet(n) for n in nets) if net is not None and driven_by_new(net)}
margins = f"-slew_margin {os.environ.get('SLEW_MARGIN', '32')} -cap_margin {os.environ.get('CAP_MARGIN', '20')}"
buffers = repair_alone(block, movable, free_nets, tcl, PLACEMENT_TIMING + f"""
  puts "eco_timing: worst setup slack at the placement estimate before repair:"
  report_worst_slack -max -digits 1
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay max -fields {{fanout cap}} -digits 1
  repair_design {margins}
  repair_timing -setup -setup_margin {os.environ.get('SETUP_SLACK_MARGIN', '60')} -skip_gate_cloning -skip_pin_swap -skip_buffering -skip_buffer_removal
""")
for inst in buffers:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            nets.append(iterm.getNet().getName())
say(f"timing repair added {len(buffers)} buffers")
legalize_alone(block, buffers, tcl)
tcl("""
  estimate_parasitics -placement
  puts "eco_timing: worst setup slack at the placement estimate after repair:"
  report_worst_slack -max -digits 1
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay max -fields {fanout cap} -digits 1
""")
total = len([i for i in block.getInsts() if i.getName() not in start_names])
say(f"cells added or moved: {total}")
if total > max_cells:
    stop(f"the patch adds or moves more than {max_cells} cells")

# Every net of a moved or new cell loses its wire and is routed
routed = free_wires(block, set(nets), nets_file)
say(f"nets to route: {len(routed)}")
design.writeDb(patched_odb)
design.evalTclString(f"write_verilog {os.environ['ECO_OUT_VERILOG']}")
say(f"wrote {patched_odb}")

# ECO layout patch: the step's netlist applied to the routed database

# Run by `openroad -python`. The step's netlist (files.synth) differs from
# its start netlist by new cells, removed cells and input pins that read
# another net; every other cell keeps its name, so the difference is read
# by name. The routed database holds the start netlist after the flow's
# buffering, sizing and pin swaps, and no cell was cloned. The difference
# is applied to it:
# - a net whose loads all move to one new net keeps its buffer tree, which
#   the new logic then drives (driver swap), and the old driver drives a
#   net of its own for the new cells that still read it;
# - another moved load pin is found on the database cell by the logic that
#   drives it through the flow's buffers, since the flow may have swapped
#   equal pins, and is reconnected;
# - a new register takes a spare scan flop, renamed, which keeps its clock
#   leaf and scan chain; a new gate is a new cell at the middle of its pins;
# - removed cells and the gates and buffers left driving nothing go.
# New cells are legalized with every other cell locked, and the changed
# nets lose their wires. The result is compared with the step's netlist
# by scripts/eco_prove.py before routing.

import os
import re
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (PLACEMENT_TIMING, Netlist, centre, escaped, free_wires, legalize_alone, location,
                         neighbour_points, plain, read_design, remove_empty_nets, repair_alone, unloaded_driver)

step = os.environ["ECO_STEP"]
start_netlist = os.environ["ECO_BASE_NETLIST"]
step_netlist = os.environ["ECO_NEW_NETLIST"]
start_odb = os.environ["ECO_START_ODB"]
out_odb = os.environ["ECO_OUT_ODB"]
nets_file = os.environ["ECO_NETS"]
report_file = os.environ["ECO_REPORT"]
max_cells = int(os.environ.get("ECO_MAX_CELLS", "300"))
report_lines = []


def say(text):
    print(f"eco_apply: {text}", flush=True)
    report_lines.append(text)


def stop(text):
    print(f"eco_apply: FAILED: {text}", flush=True)
    sys.exit(1)


tech, design = read_design(start_odb)
block = design.getBlock()
db = tech.getDB()
say(f"read {start_odb}: {len(block.getInsts())} cells")


def pin_dir(cell_type, pin):
    master = db.findMaster(cell_type)
    if master is None:
        stop(f"no master {cell_type}")
    mterm = master.findMTerm(pin)
    if mterm is None:
        stop(f"no pin {cell_type}/{pin}")
    return mterm.getIoType()


def has_pin(cell_type, pin):
    return db.findMaster(cell_type).findMTerm(pin) is not None


# Step netlists, with each net's driver and loads
class StepNetlist(Netlist):
    def __init__(self, path):
        super().__init__(path, has_pin, stop)
        if self.assigns:
            left, right = self.assigns[0]
            stop(f"{path}: assign statements are not handled: {left} = {right}")
        self.driver = {}
        self.loads = defaultdict(set)
        for name, (cell_type, pins) in self.insts.items():
            for pin, net in pins.items():
                if pin_dir(cell_type, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].add((name, pin))


start = StepNetlist(start_netlist)
new = StepNetlist(step_netlist)
say(f"start netlist {len(start.insts)} cells, step netlist {len(new.insts)} cells")

added = sorted(n for n in new.insts if n not in start.insts)
removed = sorted(n for n in start.insts if n not in new.insts)
moved = []  # (cell, pin, old net, new net)
for name in sorted(new.insts):
    if name not in start.insts:
        continue
    cell_type, pins = new.insts[name]
    old_type, old_pins = start.insts[name]
    if cell_type != old_type:
        stop(f"{name} changes type {old_type} -> {cell_type}")
    for pin, net in sorted(pins.items()):
        if old_pins.get(pin) != net:
            if pin_dir(cell_type, pin) == "OUTPUT":
                stop(f"{name}/{pin} drives another net in the step's netlist")
            moved.append((name, pin, old_pins.get(pin), net))
if [p for p in new.outputs if new.driver.get(p) != start.driver.get(p)]:
    stop("an output port changes its driver")
say(f"difference: {len(added)} cells added, {len(removed)} removed, {len(moved)} input pins read another net")

db_insts = {plain(inst.getName()): inst for inst in block.getInsts()}


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB")) and plain(inst.getName()) not in start.insts


def db_logical(net):
    # The logic that drives a database net through the flow's buffers
    for _ in range(64):
        if net is None:
            return None
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            bterms = net.getBTerms()
            return ("PORT", bterms[0].getName()) if bterms else None
        inst = drivers[0].getInst()
        if not is_buffer(inst):
            return (plain(inst.getName()), drivers[0].getMTerm().getName())
        net = inst.findITerm("A").getNet()
    return None


def start_logical(net):
    if net in start.driver:
        return start.driver[net]
    if net in start.inputs:
        return ("PORT", net)
    return None


def copies(name):
    # The flow's copies of a register share its inputs
    return [inst for key, inst in db_insts.items() if key.startswith(name + "_copy")]


def port_net(name):
    # An input's net inside its port buffer
    net = block.findBTerm(name).getNet()
    loads = [i for i in net.getITerms() if i.isInputSignal()]
    if len(loads) == 1 and is_buffer(loads[0].getInst()):
        out = loads[0].getInst().findITerm("Y")
        if out and out.getNet():
            return out.getNet()
    return net


def safe(name):
    return f"{step}_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


changed_nets = set()
created = []
flops_taken = {}


# New registers take spare flops, the nearest to their loads first
spare_flops = sorted((i for i in block.getInsts()
                      if i.getName().startswith("spare_") and i.getMaster().isSequential()),
                     key=lambda i: i.getName())


def neighbours(name):
    # The placed start cells that a new cell's nets reach in the netlist
    points = []
    for pin, net in new.insts[name][1].items():
        for other, _ in list(new.loads.get(net, ())) + ([new.driver[net]] if net in new.driver else []):
            if other in db_insts and other != name:
                points.append(location(db_insts[other]))
    return points


# ECO_FLOPS_NEAR, "PREFIX=CELL ...": a new register whose name starts with
# PREFIX takes the spare flop nearest to the start cell CELL instead, for a
# register whose critical loads are new gates in front of that cell
flops_near = {}
for item in os.environ.get("ECO_FLOPS_NEAR", "").split():
    prefix, _, cell = item.partition("=")
    if cell not in db_insts:
        stop(f"ECO_FLOPS_NEAR: no cell {cell}")
    flops_near[prefix] = db_insts[cell]
for name in added:
    cell_type, pins = new.insts[name]
    if not db.findMaster(cell_type).isSequential():
        continue
    points = neighbours(name) or [(0, 0)]
    for prefix, cell in flops_near.items():
        if name.startswith(prefix):
            points = [location(cell)]
            say(f"new register {name} goes near {cell.getName()}")
    here = centre(points)
    free = [f for f in spare_flops if f not in flops_taken.values()]
    if not free:
        stop(f"no spare flop left for {name}")
    flop = min(free, key=lambda f: abs(location(f)[0] - here[0]) + abs(location(f)[1] - here[1]))
    flops_taken[name] = flop

# Database nets for the step's nets
net_map = {}


def db_net(net):
    # The database net that carries a step's net at its driver
    if net in net_map:
        return net_map[net]
    if net.startswith("CONST"):
        stop(f"constant {net} in the patch is not handled")
    if net in new.driver:
        name, pin = new.driver[net]
        if name in flops_taken:
            inst = flops_taken[name]
            pin = "QN"
        elif name in db_insts and name not in added:
            inst = db_insts[name]
        else:
            inst = None
        if inst is not None:
            found = inst.findITerm(pin).getNet()
            if found is None:
                found = odb.dbNet_create(block, safe(net))
                inst.findITerm(pin).connect(found)
            net_map[net] = found
            return found
        found = odb.dbNet_create(block, safe(net))
        net_map[net] = found
        return found
    if net in new.inputs:
        net_map[net] = port_net(net)
        return net_map[net]
    stop(f"net {net} has no driver in the step's netlist")


# Driver swaps: a start net all of whose remaining loads move to one new net
by_old = defaultdict(set)
for name, pin, old, net in moved:
    by_old[old].add(net)
swaps = {}
swap_nets = []
for old, targets in sorted(by_old.items()):
    if len(targets) != 1 or old not in start.driver:
        continue
    target = next(iter(targets))
    if target in start.driver or target in start.inputs:
        continue
    old_loads = {(n, p) for n, p in start.loads[old] if n in new.insts}
    if not all(new.insts[n][1][p] == target for n, p in old_loads):
        continue
    if not all(n in added or (n, p) in old_loads for n, p in new.loads[target]):
        continue
    if new.driver[target][0] in flops_taken:
        continue
    swaps[old] = target
for old, target in sorted(swaps.items()):
    name, pin = start.driver[old]
    inst = db_insts.get(name)
    if inst is None:
        stop(f"driver {name} of {old} is not in the database")
    iterm = inst.findITerm(pin)
    tree = iterm.getNet()
    iterm.disconnect()
    own = odb.dbNet_create(block, safe(old))
    iterm.connect(own)
    net_map[old] = own
    net_map[target] = tree
    swap_nets.append(own)
    changed_nets.update({own.getName(), tree.getName()})
    say(f"driver swap: {old} -> {target}, whose buffer tree {tree.getName()} stays")

# Moved load pins outside the swaps
for name, pin, old, net in moved:
    if old in swaps and swaps[old] == net:
        continue
    want = start_logical(old)
    for inst in [db_insts[name]] + copies(name):
        cell_type = inst.getMaster().getName()
        found = None
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            if db_logical(iterm.getNet()) == want:
                if found is None or iterm.getMTerm().getName() == pin:
                    found = iterm
        if found is None:
            stop(f"{plain(inst.getName())}/{pin}: no input carries {old}")
        before = found.getNet()
        found.disconnect()
        found.connect(db_net(net))
        changed_nets.update({before.getName(), db_net(net).getName()})
    say(f"moved {name}/{pin}: {old} -> {net}")

# New cells and the spare flops that new registers take
for name in added:
    cell_type, pins = new.insts[name]
    if name in flops_taken:
        inst = flops_taken[name]
        old_d = inst.findITerm("D").getNet()
        inst.findITerm("D").disconnect()
        inst.findITerm("D").connect(db_net(pins["D"]))
        changed_nets.update({old_d.getName(), db_net(pins["D"]).getName(), db_net(pins["QN"]).getName()})
        say(f"spare flop {inst.getName()} becomes {name}")
        inst.rename(escaped(name))
        continue
    inst = odb.dbInst_create(block, db.findMaster(cell_type), escaped(name))
    created.append(inst)
    for pin, net in pins.items():
        target = db_net(net)
        inst.findITerm(pin).connect(target)
        changed_nets.add(target.getName())

# Removed cells, and then the cells left driving nothing
lost = []


def remove(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        changed_nets.add(net.getName())
        if iterm.isInputSignal():
            lost.append(net)
    if inst in created:
        created.remove(inst)
    odb.dbInst_destroy(inst)


lost.extend(swap_nets)
for name in removed:
    inst = db_insts.get(name)
    if inst is None:
        continue
    if inst.getMaster().isSequential():
        stop(f"register {name} would be removed")
    remove(inst)
swept = 0
while lost:
    net = lost.pop()
    inst = unloaded_driver(net)
    if inst is None:
        continue
    if any(i.getNet() is not None and i.getNet() != net for i in inst.getITerms() if i.isOutputSignal()):
        continue
    remove(inst)
    swept += 1
remove_empty_nets(block, changed_nets)
say(f"cells removed: {len(removed)} of the netlist, {swept} left driving nothing")

# Place each new cell at the middle of its connected pins
for inst in created:
    points = neighbour_points(inst)
    if not points:
        stop(f"{inst.getName()} connects to no placed cell")
    inst.setLocation(*centre(points))
    inst.setPlacementStatus("PLACED")

say(f"spare flops taken: {len(flops_taken)}")
say(f"new cells: {len(created)} ({', '.join(sorted(set(i.getMaster().getName() for i in created)))})")
total = len(created) + len(flops_taken)
say(f"cells added or moved: {total}")
if total > max_cells:
    stop(f"the patch adds or moves more than {max_cells} cells")

# Legalize the new cells alone, among the others locked
design.evalTclString("remove_fillers")
legalize_alone(block, created, design.evalTclString)
design.evalTclString("global_connect")

# Size and buffer the new cells for timing, with every other cell and net
# held, on the placement estimate of the wires (the flow's margins)
if os.environ.get("ECO_REPAIR", "1") == "1":
    free_nets = {block.findNet(n) for n in changed_nets} - {None}
    buffers = repair_alone(block, created, free_nets, design.evalTclString, PLACEMENT_TIMING + f"""
      repair_design -slew_margin {os.environ.get('SLEW_MARGIN', '32')} -cap_margin {os.environ.get('CAP_MARGIN', '20')}
      repair_timing -setup -setup_margin {os.environ.get('SETUP_SLACK_MARGIN', '60')} -skip_gate_cloning -skip_pin_swap -skip_buffering -skip_buffer_removal
    """)
    for inst in buffers:
        created.append(inst)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                changed_nets.add(iterm.getNet().getName())
    for inst in created:
        say(f"after repair: {inst.getName()} {inst.getMaster().getName()}")
    say(f"timing repair added {len(buffers)} buffers")
    legalize_alone(block, buffers, design.evalTclString)
    design.evalTclString("""
      estimate_parasitics -placement
      report_worst_slack -max -digits 1
    """)
    total = len(created) + len(flops_taken)
    say(f"cells added or moved after repair: {total}")
    if total > max_cells:
        stop(f"the patch adds or moves more than {max_cells} cells")

# Free the changed nets of their wires
nets = free_wires(block, changed_nets, nets_file)
say(f"nets to route: {len(nets)}")
design.writeDb(out_odb)
if os.environ.get("ECO_OUT_VERILOG"):
    design.evalTclString(f"write_verilog {os.environ['ECO_OUT_VERILOG']}")
with open(report_file, "w") as handle:
    handle.write("".join(f"{line}\n" for line in report_lines))
say(f"wrote {out_odb}")

#!/usr/bin/env python3
# Metal-only change on spare cells

# Usage:
#   eco_spares.py netlist SPEC START_NETLIST STEP_NETLIST
#   eco_spares.py layout SPEC START_ODB OUT_ODB OUT_VERILOG NETS_FILE REPORT
# (the layout mode runs under openroad -python)
#
# SPEC is a module of kit cells, each of a spare gate's type, with its
# connections in comment lines:
#   // eco-spares: input PORT NET [COPY]       a start net drives the port;
#        the layout taps COPY, a buffered copy of it, where given
#   // eco-spares: register QN_PORT D_PORT CELL  a new register: its inverted
#        output drives QN_PORT and D_PORT drives its data pin; on the layout
#        a spare flop takes it and its name
#   // eco-spares: output PORT CELL PIN         the port drives a start
#        cell's pin, which leaves its old net
# The netlist mode writes the start netlist with these cells. The layout
# mode puts each cell on the nearest free spare of its type, reconnects
# pins by name, and fails if any cell is added, removed, moved, resized or
# swapped. Inputs that the spec ties to 0 stay on the spare's tie cell.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, escaped, move_pin, write_with_cells

mode = sys.argv[1]


def say(text):
    print(f"eco_spares: {text}", flush=True)


def stop(text):
    print(f"eco_spares: FAILED: {text}", flush=True)
    sys.exit(1)


# Read the spec and its connections
spec = sys.argv[2]
text = open(spec).read()
inputs, outputs, copies = {}, {}, {}
register = None
for number, line in enumerate(text.split("\n"), 1):
    if "eco-spares:" not in line:
        continue
    words = line.split("eco-spares:", 1)[1].split()
    if len(words) in (3, 4) and words[0] == "input":
        inputs[words[1]] = words[2]
        if len(words) == 4:
            copies[words[1]] = words[3]
    elif len(words) == 4 and words[0] == "register" and register is None:
        register = {"qn": words[1], "d": words[2], "name": words[3]}
    elif len(words) == 4 and words[0] == "output":
        outputs[words[1]] = (words[2], words[3])
    else:
        stop(f"{spec}:{number}: unparsed connection: {line.strip()}")
change = Netlist(spec, lambda cell_type, pin: True, stop)
if not change.insts or not outputs:
    stop(f"{spec}: no cells or no output connection")
prefix = "b1"


def local(net):
    # The changed design's name for a net of the spec
    if net in inputs:
        return inputs[net]
    return f"{prefix}_{re.sub(r'[^A-Za-z0-9]', '_', net)}"


# Netlist mode: the start netlist with the spec's cells
if mode == "netlist":
    start_netlist, step_netlist = sys.argv[3:5]
    netlist = open(start_netlist).read()
    for port, net in inputs.items():
        if not re.search(r"[(\s,]" + re.escape(net) + r"[)\s,;]", netlist):
            stop(f"{start_netlist}: no net {net} for {port}")
    lines = []
    new_nets = sorted({local(net) for _, pins in change.insts.values() for net in pins.values()
                       if not net.startswith("CONST") and net not in inputs})
    lines += [f" wire {net};" for net in new_nets]
    if register:
        if re.search(r"\s" + re.escape("\\" + register["name"]) + r"\s", netlist):
            stop(f"{start_netlist}: the register {register['name']} is not new")
        lines.append(f" DFFHQNx1_ASAP7_75t_L \\{register['name']}  (.CLK(clk),\n    .D({local(register['d'])}),\n    .QN({local(register['qn'])}));")
        say(f"register {register['name']} drives {local(register['qn'])} from {local(register['d'])}")
    for name, (cell_type, pins) in change.insts.items():
        connected = {pin: ("1'b0" if net == "CONST0" else "1'b1" if net == "CONST1" else local(net)) for pin, net in pins.items()}
        pin_text = ",\n    ".join(f".{pin}({net})" for pin, net in connected.items())
        lines.append(f" {cell_type} {prefix}_cell_{name} ({pin_text});")
    for port, (cell, pin) in outputs.items():
        netlist, old = move_pin(netlist, "\\" + cell, pin, local(port), stop, start_netlist)
        say(f"{cell}/{pin} moves from {old} to {local(port)}")
    write_with_cells(step_netlist, netlist, lines, "eco_spares.py", os.path.basename(spec))
    say(f"{len(change.insts)} cells and {1 if register else 0} register added, wrote {step_netlist}")
    sys.exit(0)

if mode != "layout":
    stop(f"unknown mode {mode}")

# Layout mode: read the start database
import odb
from eco_netlist import read_design

start_odb, out_odb, out_verilog, nets_file, report_file = sys.argv[3:8]
tech, design = read_design(start_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
say(f"read {start_odb}: {len(block.getInsts())} cells")


def footprint(inst):
    return (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(), inst.getPlacementStatus())


before = {inst.getName(): footprint(inst) for inst in block.getInsts()}


def find_net(name):
    net = block.findNet(name)
    if net is None:
        stop(f"no net {name} in {start_odb}")
    return net


def find_inst(name):
    inst = block.findInst(name) or block.findInst(escaped(name))
    if inst is None:
        stop(f"no cell {name} in {start_odb}")
    return inst


def where(inst):
    x, y = inst.getLocation()
    return x / dbu, y / dbu


def driver_place(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return where(iterm.getInst())
    stop(f"net {net.getName()} has no driver")


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# Free spares: gates with every input on a tie net and no load, flops with D tied
def tie_net(net):
    return net is not None and any(i.getInst().getMaster().getName().startswith("TIELO") for i in net.getITerms())


free = {}
for inst in block.getInsts():
    if not inst.getName().startswith("spare_"):
        continue
    master = inst.getMaster()
    if master.getName().startswith("TIE"):
        continue
    signal = [i for i in inst.getITerms() if i.getSigType() not in ("POWER", "GROUND")]
    if master.isSequential():
        if tie_net(inst.findITerm("D").getNet()):
            free.setdefault("flop", []).append(inst)
        continue
    ins = [i for i in signal if i.isInputSignal()]
    outs = [i for i in signal if i.isOutputSignal()]
    if all(tie_net(i.getNet()) for i in ins) and all(i.getNet() is None for i in outs):
        free.setdefault(master.getName(), []).append(inst)
say("free spares: " + ", ".join(f"{len(v)} {k}" for k, v in sorted(free.items())))


def take(kind, point):
    if not free.get(kind):
        stop(f"no free spare {kind} left")
    best = min(free[kind], key=lambda inst: (where(inst)[0] - point[0]) ** 2 + (where(inst)[1] - point[1]) ** 2)
    free[kind].remove(best)
    return best


report = []
touched = set()

# Anchor the change on the cells of the start nets and pins it joins
anchors = [driver_place(find_net(copies.get(port, net))) for port, net in inputs.items()]
anchors += [where(find_inst(cell)) for cell, _ in outputs.values()]
middle = centre(anchors)

# Take the register's spare flop and its name
flop = None
if register:
    flop = take("flop", middle)
    old_name = flop.getName()
    qn = flop.findITerm("QN").getNet()
    d_pin = flop.findITerm("D")
    touched.add(d_pin.getNet().getName())
    d_pin.disconnect()
    flop.rename(escaped(register["name"]))
    report.append(f"register {register['name']}: spare {old_name} ({flop.getMaster().getName()}) at {where(flop)[0]:.3f},{where(flop)[1]:.3f}, QN net {qn.getName()}")
    say(report[-1])


def net_for(port):
    # The database net of a spec net
    if port in inputs:
        return find_net(copies.get(port, inputs[port]))
    if register and port == register["qn"]:
        return flop.findITerm("QN").getNet()
    name = local(port)
    net = block.findNet(name)
    if net is None:
        net = odb.dbNet_create(block, name)
    return net


# Put each cell on the nearest free spare of its type
for name, (cell_type, pins) in change.insts.items():
    points = [driver_place(net_for(port)) for port in pins.values() if port in inputs]
    points += [where(flop)] if flop and any(net in (register["qn"], register["d"]) for net in pins.values()) else []
    spare = take(cell_type, centre(points) if points else middle)

    # Lift the spare's dont_touch while its pins move, and restore it
    fixed = spare.isDoNotTouch()
    spare.setDoNotTouch(False)
    for pin, port in pins.items():
        iterm = spare.findITerm(pin)
        if iterm is None:
            stop(f"{cell_type} has no pin {pin}")
        if port == "CONST0":
            if not tie_net(iterm.getNet()):
                stop(f"{spare.getName()}/{pin} is not on a tie cell")
            continue
        if port == "CONST1":
            stop(f"{name}/{pin}: the spares have no tie-high cell")
        if iterm.getNet() is not None:
            touched.add(iterm.getNet().getName())
            iterm.disconnect()
        net = net_for(port)
        iterm.connect(net)
        touched.add(net.getName())
    spare.setDoNotTouch(fixed)
    report.append(f"cell {name} ({cell_type}): spare {spare.getName()} at {where(spare)[0]:.3f},{where(spare)[1]:.3f}")
    say(report[-1])

# Connect the register's data pin
if register:
    net = net_for(register["d"])
    flop.findITerm("D").connect(net)
    touched.add(net.getName())

# Move the start pins to the change's outputs
for port, (cell, pin) in outputs.items():
    iterm = find_inst(cell).findITerm(pin)
    old = iterm.getNet()
    iterm.disconnect()
    iterm.connect(net_for(port))
    touched.update({old.getName(), net_for(port).getName()})
    report.append(f"pin {cell}/{pin}: from {old.getName()} to {net_for(port).getName()}")
    say(report[-1])

# Check that no cell was added, removed, moved, resized or swapped
after = {inst.getName(): footprint(inst) for inst in block.getInsts()}
if register:
    before[register["name"]] = before.pop(old_name)
if before != after:
    changed = sorted(set(before.items()) ^ set(after.items()))
    stop(f"cells changed: {changed[:5]}")
say(f"{len(after)} cells, none added, removed, moved, resized or swapped")

# Free the wires of the touched nets; nets left with one pin keep no wire
routed = []
for name in sorted(touched):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    pins = len(list(net.getITerms())) + len(list(net.getBTerms()))
    if pins > 1:
        routed.append(name)
    else:
        report.append(f"net {name}: one pin left, wire removed")
        say(report[-1])
with open(nets_file, "w") as handle:
    handle.write("\n".join(routed) + "\n")
say(f"{len(routed)} nets to route: {' '.join(routed)}")
with open(report_file, "w") as handle:
    handle.write("\n".join(report) + "\n")
design.writeDb(out_odb)
design.evalTclString(f"write_verilog {out_verilog}")
say(f"wrote {out_odb} and {out_verilog}")

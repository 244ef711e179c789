# ECO step's netlist from the patched RTL's netlist

# Run by `openroad -python`. The patched RTL's netlist is matched to the
# start netlist by signatures, the values of each net on the same random
# register and input values. A start net that synthesis kept with many
# loads may first take a patched-netlist net (a substitution); then gates
# whose role is kept stay in place and are rewired, and what is missing is
# built from new cells beside its loads. Dead gates are removed. With a
# netlist as the start, it writes the step's netlist (files.synth); with
# ECO_CHECK set, it compares two netlists on the random patterns.
# The flow patches the routed database with flow/eco_apply.py, by the
# difference between the start netlist and the step's netlist. The
# database mode of this script, which matched the routed database by
# signatures, left ECO 1's database different from the step's netlist on
# 19 registers at sign-off, and is no longer used by the flow.

import hashlib
import os
import random
import re
import sys
from collections import defaultdict

import odb

script = os.path.abspath(__file__) if "__file__" in globals() else os.environ["ECO_SCRIPT"]
sys.path.insert(0, os.path.dirname(script))
from eco_netlist import (Netlist, centre, escaped, free_wires, legalize_alone, location, neighbour_points,
                         operators, plain, read_design, read_liberty, remove_empty_nets, unloaded_driver)

sys.setrecursionlimit(100000)

step = os.environ["ECO_STEP"]
base_netlist = os.environ["ECO_BASE_NETLIST"]
new_netlist = os.environ["ECO_NEW_NETLIST"]
start_odb = os.environ["ECO_START_ODB"]
out_odb = os.environ["ECO_OUT_ODB"]
nets_file = os.environ["ECO_NETS"]
report_file = os.environ["ECO_REPORT"]
max_cells = int(os.environ.get("ECO_MAX_CELLS", "300"))
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"

report_lines = [line for line in os.environ.get("ECO_EARLIER", "").split("\n") if line]


def say(text):
    print(f"eco_patch: {text}", flush=True)
    report_lines.append(text)


def stop(text):
    print(f"eco_patch: FAILED: {text}", flush=True)
    sys.exit(1)


# Read the routed database, or for the netlist step the base's netlist
netlist_only = start_odb.endswith(".v")
tech, design = read_design(start_odb, platform)
block = design.getBlock()
db = tech.getDB()
say(f"read {start_odb}: {len(block.getInsts())} cells")

db_insts = {plain(inst.getName()): inst for inst in block.getInsts()}
master_dirs = {}


def pin_dir(cell_type, pin):
    key = (cell_type, re.sub(r"\[\d+\]$", "", pin))
    if key not in master_dirs:
        master = db.findMaster(cell_type)
        if master is None:
            stop(f"no master {cell_type}")
        for mterm in master.getMTerms():
            master_dirs[(cell_type, re.sub(r"\[\d+\]$", "", mterm.getName()))] = mterm.getIoType()
    return master_dirs.get(key)


def scalar(cell_type, pin):
    master = db.findMaster(cell_type)
    return not [m for m in master.getMTerms() if re.fullmatch(re.escape(pin) + r"\[\d+\]", m.getName())]


def is_boundary(cell_type):
    master = db.findMaster(cell_type)
    return master.isSequential() or cell_type.startswith(("ICG", "fakeram", "TIE"))


def is_buffer(cell_type):
    return cell_type.startswith(("BUF", "HB"))


# Cell functions from the kit's Liberty, as Python
functions = {key: compile(operators(function), key[0], "eval")
             for key, function in read_liberty(platform, stop)[0].items()}

# Signatures: the values of each net under the same random register and
# input values in both netlists. Equal signatures are taken as equal logic,
# which sign-off's equivalence then proves.
WIDTH = 2048
MASK = (1 << WIDTH) - 1


def random_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Structure:
    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        for name, (cell_type, pins) in netlist.insts.items():
            for pin, net in pins.items():
                if pin_dir(cell_type, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.key = {}
        self.nets_of_key = defaultdict(list)
        for net in list(self.driver) + sorted(netlist.outputs):
            self.net_key(net)

    def source(self, net):
        # Follow buffers back to the logic that drives a net
        while net in self.driver:
            name, _ = self.driver[net]
            cell_type, pins = self.netlist.insts[name]
            if not is_buffer(cell_type):
                break
            net = pins["A"]
        return net

    def net_key(self, net):
        if net in self.key:
            return self.key[net]
        if net.startswith("CONST"):
            value = MASK if net.endswith("1") else 0
        elif net in self.driver:
            name, pin = self.driver[net]
            cell_type, pins = self.netlist.insts[name]
            if is_buffer(cell_type):
                value = self.net_key(pins["A"])
            elif cell_type.startswith("TIELO"):
                value = 0
            elif cell_type.startswith("TIEHI"):
                value = MASK
            elif is_boundary(cell_type):
                value = random_value(f"Q {name} {pin}")
            else:
                inputs = {p: self.net_key(n) for p, n in pins.items() if pin_dir(cell_type, p) != "OUTPUT"}
                if (cell_type, pin) not in functions:
                    stop(f"no Liberty function for {cell_type} {pin}")
                value = eval(functions[(cell_type, pin)], {}, inputs) & MASK
        elif net in self.netlist.inputs:
            value = random_value(f"P {net}")
        else:
            value = random_value(f"U {net}")
        self.key[net] = value
        self.nets_of_key[value].append(net)
        return value


def swappable(cell_type, first, second):
    # Whether two input pins of a cell can trade places
    out = next(p for (c, p) in functions if c == cell_type)
    names = [m.getName() for m in db.findMaster(cell_type).getMTerms() if m.getIoType() == "INPUT"]
    values = {n: random_value(f"S {n}") for n in names}
    swapped = dict(values, **{first: values[second], second: values[first]})
    return eval(functions[(cell_type, out)], {}, values) == eval(functions[(cell_type, out)], {}, swapped)


base = Netlist(base_netlist, scalar, stop, assign_buffer="BUFx2_ASAP7_75t_L")
new = Netlist(new_netlist, scalar, stop, assign_buffer="BUFx2_ASAP7_75t_L")
say(f"base netlist {len(base.insts)} cells, patched netlist {len(new.insts)} cells")
base_s = Structure(base)
new_s = Structure(new)
new_keys = set(new_s.key.values())
base_keys = set(base_s.key.values())
say(f"nets with a signature: base {len(base_s.key)}, patched {len(new_s.key)}")


# Database side
def db_inst(name):
    return db_insts.get(name)


def db_logical(iterm_or_net):
    # Follow buffers back from a net to its logic driver: (cell, pin) or ("PORT", name)
    net = iterm_or_net
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            bterms = net.getBTerms()
            return ("PORT", bterms[0].getName()) if bterms else None
        inst = driver.getInst()
        if not is_buffer(inst.getMaster().getName()):
            return (plain(inst.getName()), driver.getMTerm().getName())
        net = inst.findITerm("A").getNet()
    return None


def base_logical(net):
    net = base_s.source(net)
    if net in base_s.driver:
        return base_s.driver[net]
    if net in base.inputs:
        return ("PORT", net)
    return None


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


tie_nets = {}


def const_net(value, near):
    if dry:
        return "planned"
    if value in tie_nets:
        return tie_nets[value]
    master = db.findMaster("TIELOx1_ASAP7_75t_L" if value == "0" else "TIEHIx1_ASAP7_75t_L")
    tie = odb.dbInst_create(block, master, f"{step}_tie{value}")
    net = odb.dbNet_create(block, f"{step}_tie{value}_net")
    tie.findITerm("L" if value == "0" else "H").connect(net)
    created.append(tie)
    placement_hint[tie.getName()] = near
    tie_nets[value] = net
    return net


def port_net(name):
    # An input's net inside its port buffer
    net = block.findBTerm(name).getNet()
    loads = [i for i in net.getITerms() if i.isInputSignal()]
    if len(loads) == 1 and is_buffer(loads[0].getInst().getMaster().getName()):
        out = loads[0].getInst().findITerm("Y")
        if out and out.getNet():
            return out.getNet()
    return net


def realize(key):
    # The database net that carries a base signature, or None
    for net in base_s.nets_of_key.get(key, []):
        source = base_s.source(net)
        if source in base_s.driver:
            name, pin = base_s.driver[source]
            inst = db_inst(name)
            if inst is None or inst.getName() in rewired_insts:
                continue
            if base.insts[name][0].startswith("TIE"):
                continue
            found = output_net(inst, pin)
            if found:
                return found
        elif source in base.inputs:
            return port_net(source)
    return None


dry = False
forbidden = set()
pinned = set()
rewired_insts = set()
created = []
placement_hint = {}
changed_nets = set()
lost_loads = []
reconnected = []
intents = {}
role = {}         # new gate -> base gate that now realizes it
role_of_base = {}  # base gate -> new gate
built = {}        # new net -> database net
spare_pool = defaultdict(list)
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_") and not inst.getMaster().isSequential() and inst.getMaster().getType() == "CORE":
        spare_pool[re.sub(r"_ASAP7.*", "", inst.getMaster().getName())].append(inst)
spare_flops = [i for i in block.getInsts() if i.getName().startswith("spare_") and i.getMaster().isSequential()]
spares_used = []
flops_taken = {}


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def rewire(iterm, net):
    # Plan to reconnect a load pin, keeping the buffers that serve it alone
    if dry:
        return
    point = iterm
    for _ in range(16):
        current = point.getNet()
        if current is None:
            break
        driver = [i for i in current.getITerms() if i.isOutputSignal()]
        loads = [i for i in current.getITerms() if i.isInputSignal()] + list(current.getBTerms())
        if len(driver) != 1 or len(loads) != 1 or not is_buffer(driver[0].getInst().getMaster().getName()):
            break
        if driver[0].getInst().getName().startswith(("input", "output")):
            break
        point = driver[0].getInst().findITerm("A")
    rewired_insts.add(point.getInst().getName())
    intents[(point.getInst().getName(), point.getMTerm().getName())] = (point, net)


def apply_rewires():
    # Move a whole buffer tree where every load of a buffer takes the same
    # net, so that the repair's buffering is kept; then reconnect the pins
    lifted = True
    while lifted:
        lifted = False
        by_net = defaultdict(list)
        for key, (point, net) in intents.items():
            if point.getNet() is not None:
                by_net[point.getNet().getName()].append(key)
        for name, keys in by_net.items():
            current = block.findNet(name)
            drivers = [i for i in current.getITerms() if i.isOutputSignal()]
            loads = [i for i in current.getITerms() if i.isInputSignal()]
            if len(drivers) != 1 or current.getBTerms() or len(loads) != len(keys):
                continue
            buffer = drivers[0].getInst()
            if not is_buffer(buffer.getMaster().getName()) or buffer.getName().startswith(("input", "output")):
                continue
            targets = {intents[key][1].getName() for key in keys}
            if len(targets) != 1:
                continue
            net = intents[keys[0]][1]
            for key in keys:
                del intents[key]
            intents[(buffer.getName(), "A")] = (buffer.findITerm("A"), net)
            lifted = True
    for point, net in intents.values():
        old = point.getNet()
        if old is not None and old.getName() == net.getName():
            continue
        if old is not None:
            changed_nets.add(old.getName())
            lost_loads.append(old)
            point.disconnect()
        point.connect(net)
        changed_nets.add(net.getName())
        reconnected.append(point)


def db_pin_for(inst, base_name, base_pin):
    # The database pin that carries a base pin's net; repair may have swapped pins
    cell_type, pins = base.insts[base_name]
    wanted = base_logical(pins[base_pin])
    iterm = inst.findITerm(base_pin)
    if wanted is None:
        return iterm
    if iterm and iterm.getNet() and db_logical(iterm.getNet()) == wanted:
        return iterm
    for other in inst.getITerms():
        if other.isInputSignal() and other.getNet() and db_logical(other.getNet()) == wanted:
            return other
    stop(f"no pin of {inst.getName()} carries the base net of {base_pin} ({wanted})")


def resolve(net, near):
    # The database net that will carry a patched-netlist net
    key = new_s.net_key(net)
    if key in base_keys:
        found = realize(key)
        if found is not None:
            return found
    source = new_s.source(net)
    if source in built:
        return built[source]
    if source.startswith("CONST"):
        return const_net(source[-1], near)
    if source in new_s.driver:
        name, pin = new_s.driver[source]
        if name in role:
            return output_net(db_inst(role[name]), pin)
        if name in flops_taken:
            return output_net(flops_taken[name], pin)
        cell_type, pins = new.insts[name]
        if is_boundary(cell_type):
            stop(f"register {name} of the patched netlist has no cell in the database")
        return build(name, near)
    if source in new.inputs:
        return port_net(source)
    stop(f"undriven net {net} in the patched netlist")


def build(name, near):
    # Place a patched-netlist gate as a spare or a new cell, inputs first
    cell_type, pins = new.insts[name]
    out_pin = next(p for p in pins if pin_dir(cell_type, p) == "OUTPUT")
    source = pins[out_pin]
    if source in built:
        return built[source]
    if dry:
        built[source] = "planned"
        return built[source]
    family = re.sub(r"_ASAP7.*", "", cell_type)
    function = re.sub(r"x[0-9p]+f?$", "", family)
    reach = 40 * block.getDbUnitsPerMicron()
    candidates = [s for s in spare_pool.get(function + "x1", []) + spare_pool.get(family, [])
                  if s not in spares_used and distance(location(s), near) <= reach]
    spare = min(candidates, key=lambda s: distance(location(s), near)) if candidates else None
    if spare is not None:
        spares_used.append(spare)
        spare.setDoNotTouch(False)
        inst = spare
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            changed_nets.add(iterm.getNet().getName())
            iterm.disconnect()
    else:
        if len(created) >= max_cells:
            stop(f"the patch needs more than {max_cells} new cells")
        inst = odb.dbInst_create(block, db.findMaster(cell_type), f"{step}_{name.strip('_')}")
        created.append(inst)
        placement_hint[inst.getName()] = near
    net = odb.dbNet_create(block, f"{step}_" + re.sub(r"[^A-Za-z0-9_]", "_", source.strip("_")))
    inst.findITerm(out_pin).connect(net)
    built[source] = net
    changed_nets.add(net.getName())
    for pin, input_net in sorted(pins.items()):
        if pin_dir(cell_type, pin) == "OUTPUT":
            continue
        target = resolve(input_net, near)
        inst.findITerm(pin).connect(target)
        changed_nets.add(target.getName())
    return net


def pair_pins(cell_type, pins, base_pins):
    # Pair each input with the base input that carries its logic, where the
    # cell lets the two trade places
    inputs = sorted(p for p in pins if pin_dir(cell_type, p) != "OUTPUT")
    new_key = {p: new_s.net_key(pins[p]) for p in inputs}
    base_key = {p: base_s.net_key(base_pins[p]) for p in inputs}
    pairs = {p: p for p in inputs if new_key[p] == base_key[p]}
    free = [p for p in inputs if p not in pairs]
    for p in inputs:
        if p in pairs:
            continue
        match = next((q for q in free if q != p and base_key[q] == new_key[p] and swappable(cell_type, p, q)), None)
        if match is not None:
            pairs[p] = match
            free.remove(match)
    for p in inputs:
        if p not in pairs and p in free:
            pairs[p] = p
            free.remove(p)
    for p in inputs:
        if p not in pairs:
            match = next((q for q in free if swappable(cell_type, p, q)), None)
            if match is None:
                stop(f"cannot pair pin {p} of a {cell_type}")
            pairs[p] = match
            free.remove(match)
    return pairs


def process(new_net, base_net, iterm, near):
    # Make a database load pin carry a patched-netlist net
    new_key = new_s.net_key(new_net)
    if new_key == base_s.net_key(base_net):
        return
    if new_key in base_keys:
        found = realize(new_key)
        if found is not None:
            rewire(iterm, found)
            return
    new_source = new_s.source(new_net)
    base_source = base_s.source(base_net)
    if new_source in new_s.driver and base_source in base_s.driver:
        name, pin = new_s.driver[new_source]
        base_name, base_pin = base_s.driver[base_source]
        cell_type, pins = new.insts[name]
        base_type, base_pins = base.insts[base_name]
        inst = db_inst(base_name)
        if name in role:
            rewire(iterm, output_net(db_inst(role[name]), pin))
            return
        if (cell_type == base_type and pin == base_pin and not is_boundary(cell_type)
                and inst is not None and base_name not in role_of_base and base_name not in forbidden
                and base_s.net_key(base_source) not in new_keys):
            role[name] = base_name
            role_of_base[base_name] = name
            rewired_insts.add(inst.getName())
            for input_pin, base_input in sorted(pair_pins(cell_type, pins, base_pins).items()):
                target = db_pin_for(inst, base_name, base_input)
                process(pins[input_pin], base_pins[base_input], target, location(inst))
            return
        if (not is_boundary(base_type) and inst is not None and base_name not in role_of_base
                and base_name not in forbidden and base_s.net_key(base_source) not in new_keys
                and base_source not in pinned):
            fix = one_input_fix(new_source, base_name)
            if fix is not None:
                base_input, replacement = fix
                role[name] = base_name
                role_of_base[base_name] = name
                rewired_insts.add(inst.getName())
                pinned.update(n for p, n in base_pins.items() if pin_dir(base_type, p) != "OUTPUT" and p != base_input)
                target = db_pin_for(inst, base_name, base_input)
                process(replacement, base_pins[base_input], target, location(inst))
                return
    rewire(iterm, resolve(new_net, near))


def one_input_fix(new_net, base_name):
    # A patched-netlist net that, on one input of a base gate, makes the
    # gate compute new_net; the gate's other inputs keep their nets
    wanted = new_s.net_key(new_net)
    cell_type, pins = base.insts[base_name]
    out = next(p for p in pins if pin_dir(cell_type, p) == "OUTPUT")
    arguments = {p: base_s.net_key(n) for p, n in pins.items() if pin_dir(cell_type, p) != "OUTPUT"}
    nearby = []
    frontier = [new_net]
    seen = {new_net}
    for _ in range(4):
        following = []
        for net in frontier:
            source = new_s.source(net)
            if source not in new_s.driver:
                continue
            driver, _ = new_s.driver[source]
            driver_type, driver_pins = new.insts[driver]
            if is_boundary(driver_type):
                continue
            for pin, input_net in driver_pins.items():
                if pin_dir(driver_type, pin) != "OUTPUT" and input_net not in seen:
                    seen.add(input_net)
                    nearby.append(input_net)
                    following.append(input_net)
        frontier = following
    for pin in sorted(arguments):
        low = eval(functions[(cell_type, out)], {}, dict(arguments, **{pin: 0})) & MASK
        high = eval(functions[(cell_type, out)], {}, dict(arguments, **{pin: MASK})) & MASK
        care = low ^ high
        if (wanted ^ low) & ~care & MASK:
            continue
        needed = care & ~(high ^ wanted) & MASK
        for candidate in nearby:
            if new_s.net_key(candidate) & care == needed:
                return pin, candidate
    return None


# New registers, and the registers, clock gates, macros and outputs whose inputs changed
new_flops = [n for n, (t, _) in new.insts.items() if is_boundary(t) and not t.startswith("TIE") and n not in base.insts]
gone_flops = [n for n, (t, _) in base.insts.items() if is_boundary(t) and not t.startswith("TIE") and n not in new.insts]
if gone_flops:
    stop(f"registers removed by the patch are not handled: {gone_flops[:5]}")
changed_roots = set()
for name, (cell_type, pins) in new.insts.items():
    if not is_boundary(cell_type) or cell_type.startswith("TIE"):
        continue
    base_pins = base.insts[name][1] if name in base.insts else {}
    for pin, net in pins.items():
        if pin_dir(cell_type, pin) != "OUTPUT" and (
                pin not in base_pins or new_s.net_key(net) != base_s.net_key(base_pins[pin])):
            changed_roots.add((name, pin))
changed_ports = {p for p in new.outputs if new_s.net_key(p) != base_s.net_key(p)}

# Compare two netlists alone: the patched netlist against the resynthesis
if os.environ.get("ECO_CHECK"):
    differing = sorted(f"{n}/{p}" for n, p in changed_roots) + sorted(changed_ports)
    missing = sorted(n for n, (t, _) in base.insts.items() if is_boundary(t) and not t.startswith("TIE") and n not in new.insts)
    print(f"eco_patch: {new_netlist} against {base_netlist}: {len(differing)} register inputs and outputs differ, "
          f"{len(missing)} registers missing, on {WIDTH} random patterns")
    for item in (differing + missing)[:20]:
        print(f"eco_patch:   {item}")
    if differing or missing:
        stop("the netlists differ")
    print("eco_patch: PASS")
    sys.exit(0)


def copies(name):
    # The flow's copies of a register, which share its inputs
    prefix = name + "_copy"
    return [inst for key, inst in db_insts.items() if key.startswith(prefix)]


def walk():
    take_flops()
    walk_roots()


def take_flops():
    # Take a spare flop for each new register
    free_flops = sorted(spare_flops, key=lambda f: f.getName())
    for name in sorted(new_flops):
        cell_type, pins = new.insts[name]
        if not cell_type.startswith("DFF"):
            stop(f"new register {name} is a {cell_type}, and only flops have spares")
        clock = new_s.source(pins["CLK"])
        if clock != "clk":
            stop(f"new register {name} is clocked by {clock}, and the spare flops hang on clk")
        if netlist_only:
            flop = db_insts.get(name)
            if flop is None:
                flop = odb.dbInst_create(block, db.findMaster(cell_type), escaped(name))
                flop.findITerm("CLK").connect(block.findNet("clk"))
                flop.findITerm("QN").connect(odb.dbNet_create(block, f"{step}_" + re.sub(r"[^A-Za-z0-9_]", "_", name)))
                created.append(flop)
            flops_taken[name] = flop
            db_insts[name] = flop
            continue
        if not free_flops:
            stop("no spare flop left")
        flop = free_flops.pop(0)
        flops_taken[name] = flop
        db_insts[name] = flop
        if not dry:
            say(f"register {name} takes spare flop {flop.getName()}")
            flop.rename(escaped(name))

def walk_roots():
    # Walk the changed inputs of registers, clock gates and macros
    for name, pin in sorted(changed_roots):
        cell_type, pins = new.insts[name]
        if name in flops_taken and pin == "CLK":
            continue
        inst = db_inst(name)
        if inst is None:
            stop(f"no database cell for {name}")
        base_pins = base.insts[name][1] if name in base.insts else {}
        for target in [inst] + copies(name):
            iterm = target.findITerm(pin)
            if iterm is None:
                stop(f"{target.getName()} has no pin {pin}")
            if pin in base_pins:
                process(pins[pin], base_pins[pin], iterm, location(target))
                continue
            net = resolve(pins[pin], location(target))
            if dry:
                continue
            if iterm.getNet() is not None:
                changed_nets.add(iterm.getNet().getName())
                lost_loads.append(iterm.getNet())
                iterm.disconnect()
            iterm.connect(net)
            changed_nets.add(net.getName())

    # Walk the changed outputs
    for port in sorted(changed_ports):
        net = block.findBTerm(port).getNet()
        driver = [i for i in net.getITerms() if i.isOutputSignal()]
        iterm = driver[0].getInst().findITerm("A") if driver and is_buffer(driver[0].getInst().getMaster().getName()) else None
        if iterm is None:
            stop(f"output {port} has no port buffer")
        process(port, port, iterm, location(driver[0].getInst()))


# Base loads of each net, for the check of the gates that are rewired in place
base_loads = defaultdict(list)
for name, (cell_type, pins) in base.insts.items():
    for pin, net in pins.items():
        if pin_dir(cell_type, pin) != "OUTPUT":
            base_loads[net].append((name, pin))


def unused_elsewhere(net, seen):
    # Whether every load of a base net is rewired, changed or dead after the patch
    if net in seen:
        return seen[net]
    seen[net] = True
    result = net not in base.outputs or net in changed_ports
    for name, pin in base_loads.get(net, []):
        if not result:
            break
        cell_type, pins = base.insts[name]
        if is_buffer(cell_type):
            result = unused_elsewhere(pins["Y"], seen)
        elif is_boundary(cell_type):
            result = (name, pin) in changed_roots
        elif name not in role_of_base:
            out = next(p for p in pins if pin_dir(cell_type, p) == "OUTPUT")
            result = unused_elsewhere(pins[out], seen)
    seen[net] = result
    return result


# Substitutions. Where the patched RTL changes a signal that synthesis
# kept as one net with many loads, the net is given the value that the
# registers it reaches need, taken from a patched-netlist net, before the
# walk; otherwise the walk would copy each reached register's cone. The
# netlist step then starts again from the substituted netlist.
def base_order():
    order, seen = [], set()
    for root in list(base_s.driver):
        stack = [(root, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen or net not in base_s.driver:
                continue
            seen.add(net)
            stack.append((net, True))
            cell_type, pins = base.insts[base_s.driver[net][0]]
            if not is_boundary(cell_type):
                stack.extend((n, False) for p, n in pins.items() if pin_dir(cell_type, p) != "OUTPUT")
    return order


def fanout(net, memo):
    # The base nets and register input pins after a net
    if net in memo:
        return memo[net]
    nets, roots = {net}, set()
    for name, pin in base_loads.get(net, []):
        cell_type, pins = base.insts[name]
        if is_boundary(cell_type):
            roots.add((name, pin))
            continue
        out = next(p for p in pins if pin_dir(cell_type, p) == "OUTPUT")
        more_nets, more_roots = fanout(pins[out], memo)
        nets |= more_nets
        roots |= more_roots
    memo[net] = (frozenset(nets), frozenset(roots))
    return memo[net]


def resimulate(net, value, cone):
    # Base signatures with one net forced
    values = {net: value}
    for other in sorted(cone, key=position.get):
        if other == net:
            continue
        name, pin = base_s.driver[other]
        cell_type, pins = base.insts[name]
        arguments = {p: values.get(n, base_s.net_key(n)) for p, n in pins.items() if pin_dir(cell_type, p) != "OUTPUT"}
        if is_buffer(cell_type):
            values[other] = arguments["A"]
        else:
            values[other] = eval(functions[(cell_type, pin)], {}, arguments) & MASK
    return values


def needed_value(net, memo):
    # The care bits and required ones of a net for the registers it reaches
    cone, roots = fanout(net, memo)
    low = resimulate(net, 0, cone)
    high = resimulate(net, MASK, cone)
    ones = zeros = 0
    fixed = 0
    for name, pin in roots:
        if name not in new.insts:
            continue
        base_net = base.insts[name][1][pin]
        wanted = new_s.net_key(new.insts[name][1][pin])
        at_low, at_high = low.get(base_net, base_s.net_key(base_net)), high.get(base_net, base_s.net_key(base_net))
        care = at_low ^ at_high
        ones |= care & ~(at_high ^ wanted)
        zeros |= care & (at_high ^ wanted)
        if not (at_low ^ wanted) & ~care & MASK:
            fixed += (name, pin) in changed_roots
    if ones & zeros or not fixed:
        return None
    return ones | zeros, ones, fixed


substitutions = []
if netlist_only and changed_roots and not os.environ.get("ECO_SUBSTITUTED"):
    order = base_order()
    position = {net: index for index, net in enumerate(order)}
    memo = {}
    targets = {r for r in changed_roots if r[0] in base.insts}
    candidates = [n for n in order if n in base_s.driver
                  and not is_buffer(base.insts[base_s.driver[n][0]][0])
                  and not is_boundary(base.insts[base_s.driver[n][0]][0])
                  and base_s.net_key(n) not in new_keys and len(fanout(n, memo)[1] & targets) >= 8]
    candidates.sort(key=lambda n: -len(fanout(n, memo)[1] & targets))
    replacements = sorted(new_s.key, key=lambda n: (new_s.net_key(n) in base_keys, n))
    covered = set()
    for net in candidates[:60]:
        reached = fanout(net, memo)[1] & targets
        if reached <= covered:
            continue
        need = needed_value(net, memo)
        if need is None:
            continue
        care, ones, fixed = need
        match = next((n for n in replacements if new_s.net_key(n) & care == ones), None)
        if match is None:
            continue
        substitutions.append((net, match))
        covered |= reached
        say(f"substitution: base net {net} takes {match}, for {fixed} changed register inputs")
    if substitutions:
        take_flops()
        for net, match in substitutions:
            name, pin = base_s.driver[net]
            old = output_net(db_inst(name), pin)
            replacement = resolve(match, (0, 0))
            for iterm in list(old.getITerms()):
                if iterm.isInputSignal():
                    iterm.disconnect()
                    iterm.connect(replacement)
        say(f"cells built for the substitutions: {len(created)}")
        substituted = out_odb + ".substituted.v"
        design.evalTclString(f"write_verilog {substituted}")
        say(f"wrote {substituted}, starting again from it")
        environment = dict(os.environ, ECO_SUBSTITUTED="1", ECO_BASE_NETLIST=substituted, ECO_START_ODB=substituted)
        sys.stdout.flush()
        environment["ECO_EARLIER"] = "\n".join(report_lines)
        os.execvpe("openroad", ["openroad", "-python", "-exit", script], environment)

# Plan until no gate rewired in place still serves logic that stays
say(f"changed register and macro inputs: {len(changed_roots)}, changed outputs: {len(changed_ports)}")
dry = True
for attempt in range(50):
    for state in (role, role_of_base, built, flops_taken, tie_nets, intents):
        state.clear()
    for state in (rewired_insts, changed_nets, pinned):
        state.clear()
    walk()
    seen = {}
    shared = set()
    for base_name in role_of_base:
        cell_type, pins = base.insts[base_name]
        out = next(p for p in pins if pin_dir(cell_type, p) == "OUTPUT")
        if not unused_elsewhere(pins[out], seen):
            shared.add(base_name)
    say(f"plan {attempt}: {len(role_of_base)} gates rewired in place, {len(shared)} of them still serve other logic")
    if not shared:
        break
    forbidden.update(shared)
else:
    stop("the plan did not settle")

dry = False
for state in (role, role_of_base, built, flops_taken, tie_nets):
    state.clear()
for state in (rewired_insts, changed_nets, pinned):
    state.clear()
walk()
apply_rewires()

# Remove the gates that drive nothing now
removed = []
while lost_loads:
    net = lost_loads.pop()
    if net.isSpecial():
        continue
    inst = unloaded_driver(net)
    if inst is None:
        continue
    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
    if any(i.getNet() is not None and i.getNet() != net and
           (i.getNet().getBTerms() or any(x.isInputSignal() for x in i.getNet().getITerms())) for i in outputs):
        continue
    for iterm in inst.getITerms():
        other = iterm.getNet()
        if other is not None and not other.isSpecial() and iterm.getSigType() not in ("POWER", "GROUND"):
            changed_nets.add(other.getName())
            if iterm.isInputSignal():
                lost_loads.append(other)
    removed.append(inst.getName())
    if inst in created:
        created.remove(inst)
    odb.dbInst_destroy(inst)
remove_empty_nets(block, changed_nets)

# Place each new cell at the middle of the pins that it connects
for inst in [] if netlist_only else created:
    points = neighbour_points(inst) or [placement_hint[inst.getName()]]
    inst.setLocation(*centre(points))
    inst.setPlacementStatus("PLACED")

say(f"cells kept in place on changed logic: {len(role)}")
say(f"load pins reconnected: {len(reconnected)}")
say(f"spare gates used: {len(spares_used)} ({', '.join(sorted(s.getMaster().getName() for s in spares_used))})")
say(f"spare flops used: {len(flops_taken)}")
say(f"new cells: {len(created)} ({', '.join(sorted(set(i.getMaster().getName() for i in created)))})")
say(f"cells removed: {len(removed)}")
say(f"cells added or moved: {len(created) + len(spares_used) + len(flops_taken)}")
if len(created) + len(spares_used) + len(flops_taken) > max_cells:
    stop(f"the patch adds or moves more than {max_cells} cells")

# The netlist step ends with the patched netlist
if netlist_only:
    design.evalTclString(f"write_verilog {out_odb}")
    with open(report_file, "w") as handle:
        handle.write("".join(f"{line}\n" for line in report_lines))
    say(f"wrote {out_odb}")
    sys.exit(0)

# Legalize the new cells alone, among the others locked
design.evalTclString("remove_fillers")
legalize_alone(block, created, design.evalTclString)
design.evalTclString("global_connect")

# Free the changed nets of their wires
nets = free_wires(block, changed_nets, nets_file)
say(f"nets to route: {len(nets)}")
design.writeDb(out_odb)
with open(report_file, "w") as handle:
    handle.write("".join(f"{line}\n" for line in report_lines))
say(f"wrote {out_odb}")

# ECO netlist and database helpers

import glob
import gzip
import re

# The proof and the rectification load this module under plain python3,
# where the database modules are missing. Only the scripts run by
# `openroad -python` call the database helpers below.
try:
    import odb
    from openroad import Design, Tech
except ImportError:
    odb = None

LEF_FILES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef"]

# Timing session on the placement estimate of the wires
PLACEMENT_TIMING = """
  set ::env(RESULTS_DIR) none
  source flow/setup.tcl
  read_corners $platform
  set ::clock_tree_built 1
  read_sdc constraints/lltx_func.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
"""


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def identifier(text):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", lambda m: "_%02x" % ord(m.group(0)), text)


def read_liberty(platform, stop):
    # Read the cell functions and pin directions of the kit's SS Liberty
    paths = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_[LSR]*VT_SS_nldm_*.lib*"))
    if not paths:
        stop(f"no Liberty found in {platform}/lib/NLDM")
    functions, directions = {}, {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[(cell, pin)] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions, directions


def operators(function):
    # Write a Liberty function with the operators of Python and Verilog
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def verilog_function(function, nets):
    # Write a cell output as a Verilog expression of its input pins' nets
    if function in ("0", "1"):
        return "1'b" + function
    expression = function
    for pin in sorted(nets, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % pin, identifier(nets[pin]), expression)
    return operators(expression)


# Reader of a flat synthesized module of cell instances. A one-bit
# connection goes to the pin itself where scalar(cell_type, pin) holds,
# any other to the bits of a bus pin, most significant first. Assigned
# bits are kept as pairs, or with assign_buffer as buffers named assign_N.
class Netlist:
    def __init__(self, path, scalar, stop, assign_buffer=None):
        self.path = path
        self.stop = stop
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = text.index(";", text.index("module")) + 1
        body = text[start:text.rindex("endmodule")]
        self.widths = {}
        # Port bits are dict keys, which keep the order of declaration
        self.inputs = {}
        self.outputs = {}
        self.insts = {}
        self.assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)

            # Assignments
            if words[0] == "assign":
                target, source = words[1].split("=", 1)
                for left, right in zip(self.expand(target), self.expand(source)):
                    if assign_buffer:
                        self.insts[f"assign_{len(self.insts)}"] = (assign_buffer, {"A": right, "Y": left})
                    else:
                        self.assigns.append((left, right))
                continue

            # Declarations
            if words[0] in ("input", "output", "wire"):
                match = re.fullmatch(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)", statement)
                if not match:
                    stop(f"{path}: unparsed declaration: {statement[:80]}")
                kind, _, high, low, name = match.groups()
                name = plain(name)
                bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
                if high:
                    self.widths[name] = (int(high), int(low))
                if kind == "input":
                    self.inputs.update(dict.fromkeys(bits))
                elif kind == "output":
                    self.outputs.update(dict.fromkeys(bits))
                continue

            # Cell instances
            match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
            if not match:
                stop(f"{path}: unparsed statement: {statement[:80]}")
            cell_type, name, connections = match.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = self.expand(expression)
                if len(bits) == 1 and scalar(cell_type, pin):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.insts[plain(name)] = (cell_type, pins)

    # List the bits of an expression, most significant first
    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in self.split_concat(expression[1:-1]):
                bits += self.expand(part)
            return bits
        match = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-F_]+)", expression)
        if match:
            width, radix, digits = match.groups()
            value = int(digits.replace("_", ""), {"h": 16, "b": 2, "d": 10}[radix])
            return [f"CONST{(value >> i) & 1}" for i in reversed(range(int(width)))]
        match = re.fullmatch(r"(\\\S+|[^\s\[]+)\s*(\[(\d+)(:(\d+))?\])?", expression)
        if not match:
            self.stop(f"{self.path}: unparsed net: {expression[:80]}")
        name, select, high, _, low = match.groups()
        name = plain(name)
        if select and low is not None:
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if select:
            return [f"{name}[{high}]"]
        if name in self.widths:
            high, low = self.widths[name]
            return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        return [name]

    @staticmethod
    def split_concat(text):
        parts, depth, current = [], 0, ""
        for char in text:
            if char == "," and depth == 0:
                parts.append(current.strip())
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        if current.strip():
            parts.append(current.strip())
        return parts


def read_design(path, platform=None):
    # Read a database, or a netlist over the kit's LEF
    tech = Tech()
    design = Design(tech)
    if path.endswith(".v"):
        for name in LEF_FILES:
            design.evalTclString(f"read_lef {platform}/lef/{name}")
        design.evalTclString(f"read_verilog {path}")
        design.evalTclString("link_design lltx")
    else:
        design.readDb(path)
    return tech, design


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def centre(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def neighbour_points(inst):
    # Collect the placed cells on a cell's signal nets
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        for other in net.getITerms():
            if other.getInst() != inst and other.getInst().isPlaced():
                points.append(location(other.getInst()))
    return points


def legalize_alone(block, cells, tcl):
    # Legalize the given cells with every other placed cell locked
    locked = []
    for inst in block.getInsts():
        if inst not in cells and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")


def repair_alone(block, cells, nets, tcl, script):
    # Run a repair with every other cell and net held, and return its new cells
    held = []
    for inst in block.getInsts():
        if inst not in cells and not inst.isDoNotTouch():
            inst.setDoNotTouch(True)
            held.append(inst)
    for net in block.getNets():
        if net not in nets and not net.isSpecial() and not net.isDoNotTouch():
            net.setDoNotTouch(True)
            held.append(net)
    before = set(block.getInsts())
    tcl(script)
    for item in held:
        item.setDoNotTouch(False)
    return [i for i in block.getInsts() if i not in before]


def unloaded_driver(net):
    # Find the gate that drives a net without loads, where that gate may go
    if net.getBTerms() or any(i.isInputSignal() for i in net.getITerms()):
        return None
    drivers = [i.getInst() for i in net.getITerms() if i.isOutputSignal()]
    if len(drivers) != 1:
        return None
    inst = drivers[0]
    master = inst.getMaster()
    if (master.getType() != "CORE" or master.isSequential() or inst.isDoNotTouch()
            or master.getName().startswith(("TIE", "ICG")) or inst.getName().startswith("spare_")):
        return None
    return inst


def remove_empty_nets(block, names):
    for name in sorted(names):
        net = block.findNet(name)
        if net is not None and not net.isSpecial() and not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)


def free_wires(block, names, path):
    # Remove the wires of the named signal nets, and list those nets for the router
    nets = []
    for name in sorted(names):
        net = block.findNet(name)
        if net is None or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        nets.append(name)
    with open(path, "w") as handle:
        handle.write("".join(f"{n}\n" for n in nets))
    return nets


def move_pin(netlist, cell, pin, net, stop, path):
    # Move a cell's pin to another net in a netlist's text; cell is the name
    # as written there. Returns the text and the pin's old net.
    match = re.search(r"^\s*\w+\s+" + re.escape(cell) + r"\s*\((.*?)\);", netlist, re.M | re.S)
    if not match:
        stop(f"{path}: no cell {cell}")
    pins, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({net})", match.group(1))
    if count != 1:
        stop(f"{path}: cell {cell} has no pin {pin}")
    old = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(1)).group(1)
    return netlist[:match.start(1)] + pins + netlist[match.end(1):], old


def write_with_cells(path, netlist, lines, script, spec):
    # Write a netlist's text with lines added before its endmodule
    end = netlist.rindex("endmodule")
    with open(path, "w") as handle:
        handle.write(f"// Generated by flow/{script} from {spec} and the start netlist\n")
        handle.write(netlist[:end] + "\n".join(lines) + "\n" + netlist[end:])

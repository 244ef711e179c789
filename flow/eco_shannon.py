# Restructure a step's netlist for a late input (Shannon expansion)

# Run by `openroad -python` on a step's netlist. For each pair of a root
# net and a late net (ECO_SHANNON="root:late root:late"), the root's logic
# back to the late net and to the nets that the late net does not reach
# is written out twice, with the
# late net at 0 and at 1, each mapped by Yosys and ABC to the kit's cells,
# and the root's loads then read late ? f1 : f0, so that the late net
# passes one or two gates instead of the whole cone. Buffers of the late
# net count as the late net. Gates left driving nothing are removed. The
# result is proved equal to the input netlist by flow/eco_prove.py.

import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import identifier, read_design, read_liberty, verilog_function

in_netlist = os.environ["ECO_IN_NETLIST"]
out_netlist = os.environ["ECO_OUT_NETLIST"]
pairs = [p.split(":") for p in os.environ["ECO_SHANNON"].split()]
prefix = os.environ.get("ECO_SHANNON_PREFIX", "eco2s")
work = os.environ.get("ECO_SHANNON_WORK", tempfile.mkdtemp())
os.makedirs(work, exist_ok=True)
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"


def say(text):
    print(f"eco_shannon: {text}", flush=True)


def stop(text):
    print(f"eco_shannon: FAILED: {text}", flush=True)
    sys.exit(1)


tech, design = read_design(in_netlist, platform)
block = design.getBlock()
db = tech.getDB()

# Cell functions from the kit's Liberty
functions = read_liberty(platform, stop)[0]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def boundary(inst):
    master = inst.getMaster()
    return master.isSequential() or master.getName().startswith(("ICG", "fakeram", "TIE", "DLL"))


libraries = [f for f in sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*"))
             if re.search(r"_(AO|OA|SIMPLE|INVBUF)_", f)]
library_files = []
for path in libraries:
    target = f"{work}/{os.path.basename(path).replace('.gz', '')}"
    if not os.path.exists(target):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source, open(target, "w") as handle:
            handle.write(source.read())
    library_files.append(target)

created = 0
candidates = set()
for index, (root_name, late_name) in enumerate(pairs):
    root = block.findNet(root_name)
    late = block.findNet(late_name)
    if root is None or late is None:
        stop(f"net {root_name} or {late_name} not found")
    late_nets = {late.getName()}
    # The late net's buffers
    frontier = [late]
    while frontier:
        net = frontier.pop()
        for iterm in net.getITerms():
            if iterm.isInputSignal() and is_buffer(iterm.getInst()):
                out = iterm.getInst().findITerm("Y").getNet()
                if out is not None and out.getName() not in late_nets:
                    late_nets.add(out.getName())
                    frontier.append(out)
    # The nets that the late net reaches through gates
    reached = set(late_nets)
    frontier = list(late_nets)
    while frontier:
        net = block.findNet(frontier.pop())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or boundary(inst):
                continue
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None and out.getNet().getName() not in reached:
                    reached.add(out.getNet().getName())
                    frontier.append(out.getNet().getName())
    # The root's cone, cut at the late nets and at every net that the late
    # net does not reach, which keeps its logic
    cone, inputs, lines = [], set(), []
    seen = set()

    def visit(net):
        stack = [net]
        while stack:
            here = stack[-1]
            name = here.getName()
            if name in seen:
                stack.pop()
                continue
            if name in late_nets:
                seen.add(name)
                stack.pop()
                lines.append(f"  wire {identifier(name)} = L;")
                continue
            iterm = driver(here)
            if iterm is None or boundary(iterm.getInst()) or name not in reached:
                seen.add(name)
                stack.pop()
                inputs.add(name)
                continue
            inst = iterm.getInst()
            cell_type = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (cell_type, pin) not in functions:
                stop(f"no function for {cell_type}/{pin}")
            pending = [i.getNet() for i in inst.getITerms()
                       if i.isInputSignal() and i.getNet() is not None and i.getNet().getName() not in seen]
            if pending:
                stack.extend(pending)
                continue
            pins = {i.getMTerm().getName(): i.getNet().getName() for i in inst.getITerms()
                    if i.isInputSignal() and i.getNet() is not None}
            expression = verilog_function(functions[(cell_type, pin)], pins)
            lines.append(f"  wire {identifier(name)} = {expression};")
            cone.append(inst)
            seen.add(name)
            stack.pop()

    visit(root)
    candidates.update(inst.getName() for inst in cone)
    if not any(identifier(n) in "\n".join(lines) for n in late_nets):
        stop(f"{late_name} does not reach {root_name}")
    say(f"{root_name}: cone of {len(cone)} gates, {len(inputs)} inputs, late {sorted(late_nets)}")
    ports = sorted(inputs)
    for value in (0, 1):
        with open(f"{work}/cone{index}_{value}.v", "w") as handle:
            handle.write(f"module cone{index}_{value}({', '.join([identifier(p) for p in ports] + ['Y'])});\n")
            for p in ports:
                handle.write(f"  input {identifier(p)};\n")
            handle.write("  output Y;\n")
            handle.write(f"  wire L = 1'b{value};\n")
            handle.write("\n".join(lines) + "\n")
            handle.write(f"  assign Y = {identifier(root_name)};\nendmodule\n")
        liberty = " ".join(f"-liberty {f}" for f in library_files)
        script = (f"read_verilog {work}/cone{index}_{value}.v; synth -flatten -top cone{index}_{value}; "
                  f"abc -D 100 {liberty}; opt_clean; "
                  f"write_verilog -noattr {work}/mapped{index}_{value}.v")
        run = subprocess.run(["yosys", "-q", "-l", f"{work}/yosys{index}_{value}.log", "-p", script],
                             stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if run.returncode:
            stop(f"yosys failed on cone {index} at {value}, see {work}/yosys{index}_{value}.log")

    # Read the mapped cones back as cells of the netlist
    outs = {}
    for value in (0, 1):
        text = open(f"{work}/mapped{index}_{value}.v").read()
        local = {}

        def net_of(expression):
            expression = expression.strip()
            if expression in ("1'h0", "1'b0"):
                stop("a constant in a mapped cone is not handled")
            if expression in ("1'h1", "1'b1"):
                stop("a constant in a mapped cone is not handled")
            name = expression.lstrip("\\").strip()
            for p in ports:
                if name == identifier(p):
                    return block.findNet(p)
            if name not in local:
                local[name] = odb.dbNet_create(block, f"{prefix}_{index}_{value}_n{len(local)}")
            return local[name]

        assigns = re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text)
        for cell_type, name, body in re.findall(r"\n\s*(\w+_ASAP7_75t_L)\s+(\S+)\s*\((.*?)\);", text, flags=re.S):
            inst = odb.dbInst_create(block, db.findMaster(cell_type), f"{prefix}_{index}_{value}_c{created}")
            created += 1
            for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                inst.findITerm(pin).connect(net_of(expression))
        for left, right in assigns:
            # Y = an internal wire or an input
            if left.strip() == "Y":
                if right.strip() in ("1'h0", "1'h1"):
                    stop("a constant cone output is not handled")
                outs[value] = net_of(right)
        if value not in outs:
            outs[value] = net_of("Y")

    # late ? f1 : f0, as one AO22 with the late net's complement
    late_net = late
    inverse = odb.dbInst_create(block, db.findMaster("INVx1_ASAP7_75t_L"), f"{prefix}_{index}_inv")
    inverse.findITerm("A").connect(late_net)
    late_low = odb.dbNet_create(block, f"{prefix}_{index}_late_n")
    inverse.findITerm("Y").connect(late_low)
    select = odb.dbInst_create(block, db.findMaster("AO22x1_ASAP7_75t_L"), f"{prefix}_{index}_mux")
    select.findITerm("A1").connect(late_net)
    select.findITerm("A2").connect(outs[1])
    select.findITerm("B1").connect(late_low)
    select.findITerm("B2").connect(outs[0])
    result = odb.dbNet_create(block, f"{prefix}_{index}_root")
    select.findITerm("Y").connect(result)
    created += 2
    moved = 0
    for iterm in list(root.getITerms()):
        if iterm.isInputSignal():
            iterm.disconnect()
            iterm.connect(result)
            moved += 1
    if root.getBTerms():
        stop(f"{root_name} drives a port")
    say(f"{root_name}: {moved} loads now read the expansion on {late_name}")

# Remove the cones' gates left driving nothing
removed = 0
changed = True
while changed:
    changed = False
    for inst in list(block.getInsts()):
        if boundary(inst) or inst.getName() not in candidates:
            continue
        outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
        if outputs and all(i.getNet() is None or (not i.getNet().getBTerms() and
                                                   not any(x.isInputSignal() for x in i.getNet().getITerms()))
                           for i in outputs):
            candidates.discard(inst.getName())
            odb.dbInst_destroy(inst)
            removed += 1
            changed = True
for net in list(block.getNets()):
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)
say(f"cells added {created}, removed {removed}")
design.evalTclString(f"write_verilog {out_netlist}")
say(f"wrote {out_netlist}")

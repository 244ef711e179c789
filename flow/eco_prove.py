#!/usr/bin/env python3
# Proof that a patched database's netlist equals the step's netlist

# Usage: eco_prove.py STEP_NETLIST DATABASE_NETLIST WORK_FOLDER
#
# Each netlist is written as its combinational next-state logic: every
# register, latch, clock gate and macro output is an input named by its
# cell (a flow's copy of a register, NAME_copyN, by its original), every
# register's next state is an output (a clock gate on its clock folded in
# as an enable, the scan mux with scan_en held at 0), as are the macros'
# inputs and the output ports other than scan_out. Cell functions come
# from the kit's Liberty. Yosys builds the miter of the two, and ABC
# proves that no input makes them differ. A register of one netlist that
# has no partner in the other, a cell without a function, an unparsed
# line, a satisfiable miter or an undecided proof fails.

import glob
import gzip
import os
import re
import subprocess
import sys

step_netlist, database_netlist, work = sys.argv[1:4]
os.makedirs(work, exist_ok=True)
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
timeout = int(os.environ.get("ECO_PROVE_TIMEOUT", "1800"))


def stop(text):
    print(f"eco_prove: FAIL: {text}", flush=True)
    sys.exit(1)


# Pin directions and functions of the kit's cells
directions, functions = {}, {}
libraries = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_[LS]*VT_SS_nldm_*.lib*"))
if not libraries:
    stop(f"no Liberty found in {platform}/lib/NLDM")
for path in libraries:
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


def plain(name):
    return name.replace("\\", "")


def identifier(text):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", lambda m: "_%02x" % ord(m.group(0)), text)


def read(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = text.index(";", text.index("module")) + 1
    body = text[start:text.rindex("endmodule")]
    widths, inputs, outputs, insts, assigns = {}, [], [], {}, []

    def expand(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts, depth, current = [], 0, ""
            for char in expression[1:-1]:
                if char == "," and depth == 0:
                    parts.append(current)
                    current = ""
                    continue
                depth += char == "{"
                depth -= char == "}"
                current += char
            parts.append(current)
            return [bit for part in parts for bit in expand(part)]
        match = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-F_]+)", expression)
        if match:
            width, radix, digits = match.groups()
            value = int(digits.replace("_", ""), {"h": 16, "b": 2, "d": 10}[radix])
            return [f"CONST{(value >> i) & 1}" for i in reversed(range(int(width)))]
        match = re.fullmatch(r"(\\\S+|[^\s\[]+)\s*(\[(\d+)(:(\d+))?\])?", expression)
        if not match:
            stop(f"{path}: unparsed net {expression[:80]}")
        name, select, high, _, low = match.groups()
        name = plain(name)
        if select and low is not None:
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if select:
            return [f"{name}[{high}]"]
        if name in widths:
            high, low = widths[name]
            return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        return [name]

    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "assign":
            target, source = words[1].split("=", 1)
            assigns += list(zip(expand(target), expand(source)))
            continue
        if words[0] in ("input", "output", "wire"):
            match = re.fullmatch(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)", statement)
            if not match:
                stop(f"{path}: unparsed declaration {statement[:80]}")
            kind, _, high, low, name = match.groups()
            name = plain(name)
            bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
            if high:
                widths[name] = (int(high), int(low))
            if kind == "input":
                inputs += bits
            elif kind == "output":
                outputs += bits
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            stop(f"{path}: unparsed statement {statement[:80]}")
        cell_type, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = expand(expression)
            if len(bits) == 1 and (cell_type, pin) in directions:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        insts[plain(name)] = (cell_type, pins)
    return inputs, outputs, insts, assigns


def direction(cell_type, pin):
    if cell_type.startswith("fakeram"):
        return "output" if pin.startswith("rd_out") else "input"
    found = directions.get((cell_type, re.sub(r"\[\d+\]$", "", pin)))
    if found is None:
        stop(f"no direction for {cell_type}/{pin}")
    return found


def state_cell(cell_type):
    return cell_type.startswith(("DFF", "SDF", "DLL", "DHL", "fakeram", "ICG"))


def original(name):
    return re.sub(r"_copy[0-9]+$", "", name)


def combinational(path, module):
    # Write one netlist's next-state logic as a module; return its inputs and outputs
    inputs, outputs, insts, assigns = read(path)
    driver = {left: ("assign", right) for left, right in assigns}
    for name, (cell_type, pins) in insts.items():
        for pin, net in pins.items():
            if direction(cell_type, pin) == "output":
                driver[net] = (name, pin)
    lines, cut, done = [], set(), set()

    def value(net):
        stack = [net]
        while stack:
            here = stack[-1]
            if here in done:
                stack.pop()
                continue
            if here in ("CONST0", "CONST1", "scan_en"):
                lines.append(f"  wire {identifier(here)} = 1'b{1 if here == 'CONST1' else 0};")
            elif here not in driver:
                if here not in inputs:
                    stop(f"{path}: net {here} has no driver")
                cut.add(f"P:{here}")
                lines.append(f"  wire {identifier(here)} = {identifier('P:' + here)};")
            else:
                name, pin = driver[here]
                if name == "assign":
                    if pin not in done:
                        stack.append(pin)
                        continue
                    lines.append(f"  wire {identifier(here)} = {identifier(pin)};")
                else:
                    cell_type, pins = insts[name]
                    if state_cell(cell_type):
                        key = f"Q:{original(name)}/{pin}"
                        cut.add(key)
                        lines.append(f"  wire {identifier(here)} = {identifier(key)};")
                    else:
                        function = functions.get((cell_type, pin))
                        if function is None:
                            stop(f"no Liberty function for {cell_type}/{pin}")
                        used = [p for p in pins if direction(cell_type, p) == "input"]
                        waiting = [pins[p] for p in used if pins[p] not in done]
                        if waiting:
                            stack.extend(waiting)
                            continue
                        expression = function
                        for p in sorted(used, key=len, reverse=True):
                            expression = re.sub(r"\b%s\b" % p, identifier(pins[p]), expression)
                        expression = expression.replace("*", "&").replace("+", "|").replace("!", "~")
                        if function in ("0", "1"):
                            expression = "1'b" + function
                        lines.append(f"  wire {identifier(here)} = {expression};")
            done.add(here)
            stack.pop()
        return identifier(net)

    def enables(clock):
        # Clock gates on a register's clock, through the clock tree's buffers
        found, net = [], clock
        for _ in range(200):
            if net not in driver:
                return found
            name, pin = driver[net]
            if name == "assign":
                net = pin
                continue
            cell_type, pins = insts[name]
            if cell_type.startswith("ICG"):
                found.append((pins["ENA"], pins.get("SE")))
                net = pins["CLK"]
            elif cell_type.startswith(("BUF", "HB")):
                net = pins["A"]
            else:
                return found
        stop(f"{path}: clock {clock} does not end")

    # Nets that read a changed cell, forward from the changed cells' outputs
    # through combinational cells
    tainted = set()
    changed = set()
    if start_insts is not None and module == "gate":
        changed = {name for name, cell in insts.items() if start_insts.get(name) != cell}
        loads = {}
        for name, (cell_type, pins) in insts.items():
            for pin, net in pins.items():
                if direction(cell_type, pin) == "input":
                    loads.setdefault(net, []).append(name)
        for left, right in assigns:
            loads.setdefault(right, []).append(("assign", left))
        stack = [net for name, (cell_type, pins) in insts.items() if name in changed
                 for pin, net in pins.items() if direction(cell_type, pin) == "output"]
        while stack:
            net = stack.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for load in loads.get(net, ()):
                if isinstance(load, tuple):
                    stack.append(load[1])
                    continue
                cell_type, pins = insts[load]
                if not state_cell(cell_type):
                    stack.extend(n for p, n in pins.items() if direction(cell_type, p) == "output")

    results, roots = {}, {}
    for name, (cell_type, pins) in sorted(insts.items()):
        if name.startswith("spare_") and state_cell(cell_type):
            continue
        if cell_type.startswith(("DFF", "SDF")):
            next_state = value(pins["D"])
            if cell_type.startswith("SDF"):
                next_state = f"({value(pins['SE'])} ? {value(pins['SI'])} : {next_state})"
            key = f"Q:{original(name)}/QN"
            cut.add(key)
            for enable, scan in enables(pins["CLK"]):
                condition = value(enable) + (f" | {value(scan)}" if scan else "")
                next_state = f"(({condition}) ? {next_state} : ~{identifier(key)})"
            results[f"R:{name}"] = next_state
            roots[f"R:{name}"] = [net for pin, net in pins.items() if pin != "CLK" and direction(cell_type, pin) == "input"]
            roots[f"R:{name}"] += [e for enable in enables(pins["CLK"]) for e in enable if e]
            if name in changed:
                roots[f"R:{name}"].append(None)
        elif cell_type.startswith("fakeram"):
            for pin, net in sorted(pins.items()):
                if direction(cell_type, pin) == "input":
                    results[f"M:{name}/{pin}"] = value(net)
                    roots[f"M:{name}/{pin}"] = [net]
    for port in outputs:
        if not port.startswith("scan_out"):
            results[f"O:{port}"] = value(port)
            roots[f"O:{port}"] = [port]
    touched = None
    if changed:
        touched = {key for key, nets in roots.items() if None in nets or any(n in tainted for n in nets)}
    return cut, results, lines, touched


# ECO_PROVE_START, a netlist: only the points whose logic in the second
# netlist reads a cell that the start netlist lacks or connects otherwise
# (a new register included) are compared, for a second netlist that keeps
# the start's other logic, which the first maps in another structure
start_insts = None
if os.environ.get("ECO_PROVE_START"):
    start_insts = read(os.environ["ECO_PROVE_START"])[2]
step_cut, step_results, step_lines, _ = combinational(step_netlist, "gold")
database_cut, database_results, database_lines, touched = combinational(database_netlist, "gate")
if start_insts is not None:
    if not touched:
        stop(f"no point of {database_netlist} reads a cell that differs from {os.environ['ECO_PROVE_START']}")
    left = len(database_results) - len(touched)
    step_results = {k: v for k, v in step_results.items() if k in touched or k not in database_results}
    database_results = {k: v for k, v in database_results.items() if k in touched}
    print(f"eco_prove: {left} points whose logic is the start netlist's are not compared", flush=True)

# A flow's copy of a register is compared with its original's next state
for key in list(database_results):
    if key not in step_results and key.startswith("R:"):
        partner = "R:" + original(key[2:])
        if partner in step_results:
            step_results[key] = step_results[partner]
missing = sorted(set(step_results) ^ set(database_results))
if missing:
    stop(f"{len(missing)} points have no partner, first {missing[:5]}")
ports = sorted(step_cut | database_cut)
print(f"eco_prove: {len(step_results)} points ({sum(k.startswith('R:') for k in step_results)} registers), "
      f"{len(ports)} inputs", flush=True)

for module, results, lines in (("gold", step_results, step_lines), ("gate", database_results, database_lines)):
    with open(f"{work}/{module}.v", "w") as handle:
        handle.write(f"module {module}(\n")
        handle.write(",\n".join([f"  input {identifier(p)}" for p in ports] +
                                [f"  output {identifier(k)}" for k in sorted(results)]))
        handle.write(");\n" + "\n".join(lines) + "\n")
        for key in sorted(results):
            handle.write(f"  assign {identifier(key)} = {results[key]};\n")
        handle.write("endmodule\n")

with open(f"{work}/miter.ys", "w") as handle:
    handle.write(f"""read_verilog {work}/gold.v
read_verilog {work}/gate.v
miter -equiv -flatten gold gate miter
hierarchy -top miter
chtype -map $eqx $eq miter
opt -fast
techmap
opt -fast
aigmap
write_aiger -zinit {work}/miter.aig
""")
run = subprocess.run(["yosys", "-q", "-l", f"{work}/yosys.log", f"{work}/miter.ys"],
                     stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
if run.returncode or not os.path.exists(f"{work}/miter.aig"):
    stop(f"yosys failed, see {work}/yosys.log")
try:
    run = subprocess.run(["yosys-abc", "-c", f"read {work}/miter.aig; print_stats; iprove"],
                         capture_output=True, text=True, timeout=timeout)
except subprocess.TimeoutExpired:
    stop(f"the proof did not end within {timeout} s")
open(f"{work}/abc.log", "w").write(run.stdout + run.stderr)
if "UNSATISFIABLE" in run.stdout:
    print("eco_prove: PASS: no input makes the netlists differ", flush=True)
    sys.exit(0)
if "SATISFIABLE" in run.stdout:
    stop(f"the netlists differ, see {work}/abc.log")
stop(f"the proof was not decided, see {work}/abc.log")

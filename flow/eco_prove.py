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

import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, identifier, read_liberty, verilog_function

step_netlist, database_netlist, work = sys.argv[1:4]
os.makedirs(work, exist_ok=True)
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
timeout = int(os.environ.get("ECO_PROVE_TIMEOUT", "1800"))


def stop(text):
    print(f"eco_prove: FAIL: {text}", flush=True)
    sys.exit(1)


# Pin directions and functions of the kit's cells
functions, directions = read_liberty(platform, stop)


# The SRAM has no Liberty here, so its one-bit pins are read as bus bits
# (ce_in[0]), alike in both netlists
def in_liberty(cell_type, pin):
    return (cell_type, pin) in directions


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
    netlist = Netlist(path, in_liberty, stop)
    inputs, outputs, insts, assigns = netlist.inputs, netlist.outputs, netlist.insts, netlist.assigns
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
                        expression = verilog_function(function, {p: pins[p] for p in used})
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
    start_insts = Netlist(os.environ["ECO_PROVE_START"], in_liberty, stop).insts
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

#!/usr/bin/env python3
# Early-point rectification of an ECO step's start netlist

# Usage: eco_rectify.py SPEC START_NETLIST PATCHED_NETLIST OUTPUT WORK_FOLDER
#
# SPEC is a small SystemVerilog module with its connections in comment
# lines:
#   // eco-rectify: input PORT[BIT] NET        a start net drives a port bit
#   // eco-rectify: register PORT[BIT] CELL    a register of the patched
#        netlist, new to the start, drives a port bit from its inverted
#        output; the register is added with its data pin on that output,
#        and the netlist step then builds its next-state logic
#   // eco-rectify: output PORT CELL PIN       the port drives a start
#        cell's input pin, which leaves its old net
# Yosys maps the module with the kit's cells (ABC, delay-driven at the
# flow's clock period, the flow's dont-use list); a kit cell that the module
# names, such as a repeater, is kept as it is. The cells are
# written into the start netlist under the module's name. A new
# register's type comes from the patched netlist. Anything unparsed, a
# missing net, cell or pin, or a yosys error fails the script.
#
# The netlist step (flow/eco_patch.py) then starts from the output, and
# the step's proof (flow/eco_prove.py) holds the resulting netlist equal
# to the patched RTL's netlist.

import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, move_pin, write_with_cells

spec, start_netlist, patched_netlist, output, work = sys.argv[1:6]
os.makedirs(work, exist_ok=True)
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
period = os.environ.get("ECO_RECTIFY_PERIOD", "941")
dont_use = os.environ.get("ECO_RECTIFY_DONT_USE", "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*").split()


def say(text):
    print(f"eco_rectify: {text}", flush=True)


def stop(text):
    print(f"eco_rectify: FAILED: {text}", flush=True)
    sys.exit(1)


# Connections from the spec
text = open(spec).read()
module = re.search(r"^\s*module\s+(\w+)", text, re.M)
if not module:
    stop(f"{spec}: no module")
prefix = module.group(1)
inputs, registers, outputs = {}, {}, {}
for number, line in enumerate(text.split("\n"), 1):
    if "eco-rectify:" not in line:
        continue
    words = line.split("eco-rectify:", 1)[1].split()
    if len(words) == 3 and words[0] == "input":
        inputs[words[1]] = words[2]
    elif len(words) == 3 and words[0] == "register":
        registers[words[1]] = words[2]
    elif len(words) == 4 and words[0] == "output":
        outputs[words[1]] = (words[2], words[3])
    else:
        stop(f"{spec}:{number}: unparsed connection: {line.strip()}")
if not outputs:
    stop(f"{spec}: no output connection")

# Map the module with the kit's cells
libraries = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*"))
if not libraries:
    stop(f"no Liberty found in {platform}/lib/NLDM")
mapped = f"{work}/{prefix}_mapped.v"
liberty = " ".join(f"-liberty {path}" for path in libraries if "SEQ" not in path)
cell_models = " ".join(f"read_liberty -lib {path};" for path in libraries if "SEQ" not in path)
script = (f"{cell_models} read_verilog -sv {spec}; synth -flatten -top {prefix}; "
          f"abc -D {period} {liberty} " + " ".join(f"-dont_use {cell}" for cell in dont_use) + "; "
          f"opt_clean -purge; stat; write_verilog -noattr {mapped}")
result = subprocess.run(["yosys", "-q", "-l", f"{work}/{prefix}_yosys.log", "-p", script],
                        capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(mapped):
    stop(f"yosys failed on {spec}: {(result.stderr or result.stdout)[-400:]}")

# Read the mapped cells, kit gates whose pins are all scalar
mapped_netlist = Netlist(mapped, lambda cell_type, pin: True, stop)
cells = list(mapped_netlist.insts.values())
aliases = dict(mapped_netlist.assigns)
ports = set(mapped_netlist.inputs) | set(mapped_netlist.outputs)
if not cells:
    stop(f"{mapped}: no cells")


def start_name(net):
    # The start netlist's name for a net of the mapped module
    while net in aliases:
        net = aliases[net]
    if net in inputs:
        return inputs[net]
    if net in registers:
        return f"{prefix}_{re.sub(r'[^A-Za-z0-9]', '_', net)}"
    if net == "CONST0":
        return "1'b0"
    if net == "CONST1":
        return "1'b1"
    if net in ports and net not in outputs:
        stop(f"{spec}: port bit {net} has no connection")
    return f"{prefix}_{re.sub(r'[^A-Za-z0-9]', '_', net)}"


# The start netlist
netlist = open(start_netlist).read()
end = netlist.rindex("endmodule")
for port, net in inputs.items():
    if not re.search(r"[(\s,]" + re.escape(net) + r"[)\s,;]", netlist):
        stop(f"{start_netlist}: no net {net} for {port}")
patched = open(patched_netlist).read()
lines = []
for port, cell in registers.items():
    match = re.search(r"^\s*(\w+)\s+" + re.escape("\\" + cell) + r"\s*\(", patched, re.M)
    if not match:
        stop(f"{patched_netlist}: no register {cell}")
    if re.search(r"\s" + re.escape("\\" + cell) + r"\s", netlist):
        stop(f"{start_netlist}: the register {cell} is not new")
    net = start_name(port)
    lines.append(f" wire {net};")
    lines.append(f" {match.group(1)} \\{cell}  (.CLK(clk),\n    .D({net}),\n    .QN({net}));")
    say(f"register {cell} ({match.group(1)}) drives {port}")
nets = set()
for number, (cell_type, pins) in enumerate(cells):
    connected = {pin: start_name(net) for pin, net in pins.items()}
    for net in connected.values():
        if net.startswith(prefix) and net not in nets and not any(line == f" wire {net};" for line in lines):
            nets.add(net)
            lines.append(f" wire {net};")
    pin_text = ",\n    ".join(f".{pin}({net})" for pin, net in connected.items())
    lines.append(f" {cell_type} {prefix}_{number} ({pin_text});")
say(f"{len(cells)} cells mapped: " + ", ".join(sorted({cell_type for cell_type, _ in cells})))

# Move the start pins to the module's outputs
for port, (cell, pin) in outputs.items():
    net = start_name(port)
    if not net.startswith(prefix):
        stop(f"{spec}: output {port} is not driven by a mapped cell")
    netlist, old = move_pin(netlist, cell, pin, net, stop, start_netlist)
    say(f"{cell}/{pin} moves from {old} to {net} ({port})")
write_with_cells(output, netlist, lines, "eco_rectify.py", os.path.basename(spec))
say(f"wrote {output}")

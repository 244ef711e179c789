#!/usr/bin/env python3
"""Scan shift simulation through every chain."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
FAMILIES = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
OWN_MODELS = {
    "ICGx1_ASAP7_75t_L": ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv",
    "ICGx4_ASAP7_75t_L": ROOT / "tb/models/ICGx4_ASAP7_75t_L.sv",
    "fakeram7_64x256": ROOT / "tb/models/fakeram7_64x256.sv",
}


def fail(message):
    print(f"scan shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def run(command, log, timeout, env=None, show=None):
    print(f"scan shift: running {' '.join(str(part) for part in command[:3])} ... (log {log})", flush=True)
    start = time.time()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env,
                               cwd=ROOT)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    for line in process.stdout:
        lines.append(line)
        if show and line.startswith(show):
            print(line.rstrip(), flush=True)
    process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    output = "".join(lines)
    Path(log).write_text(output)
    if timed_out:
        fail(f"{command[0]} timed out after {timeout} s")
    print(f"scan shift: {command[0]} finished in {time.time() - start:.0f} s with exit code {process.returncode}",
          flush=True)
    return subprocess.CompletedProcess(command, process.returncode, output)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a database")
    parser.add_argument("database", help="database with stitched chains (.odb)")
    parser.add_argument("--out", default="build/checks/scan", help="folder for the netlist, logs and chain list")
    parser.add_argument("--damage", action="store_true", help="reconnect one SI pin before writing the netlist")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    # Check the inputs and tools
    database = Path(args.database)
    if not database.is_file():
        fail(f"database {database} not found")
    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"tool {tool} not found")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    library = Path(flow_home) / "platforms/asap7/lib/NLDM"
    if not library.is_dir():
        fail(f"Liberty folder {library} not found")
    for model in OWN_MODELS.values():
        if not model.is_file():
            fail(f"model {model} not found")
    out = (ROOT / args.out) if not Path(args.out).is_absolute() else Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.txt", "netlist.v", "masters.txt"):
        (out / stale).unlink(missing_ok=True)

    # Trace the chains and write the netlist
    env = dict(os.environ, SCAN_DATABASE=str(database.resolve()), SCAN_OUT=str(out),
               SCAN_DAMAGE="1" if args.damage else "")
    trace = run(["openroad", "-no_splash", "-exit", "-threads", "4", "scripts/scan_shift.tcl"],
                out / "trace.log", args.timeout, env, show="scan trace")
    trace_ok = trace.returncode == 0 and re.search(r"scan flops, 0 errors$", trace.stdout, re.M) is not None
    if not (out / "netlist.v").is_file() or not (out / "masters.txt").is_file():
        fail("the trace wrote no netlist")
    traced = {}
    for line in (out / "chains.txt").read_text().splitlines() if (out / "chains.txt").is_file() else []:
        match = re.match(r"chain (\d+) length (\d+) inverting (\d) lockups (\d+)", line)
        if not match:
            fail(f"unparsed line in chains.txt: {line}")
        traced[int(match[1])] = (int(match[2]), int(match[3]), int(match[4]))
    masters = {}
    for line in (out / "masters.txt").read_text().splitlines():
        match = re.fullmatch(r"(\S+) (\d+)", line)
        if not match:
            fail(f"unparsed line in masters.txt: {line}")
        masters[match[1]] = int(match[2])
    scan_flops = sum(count for name, count in masters.items() if name.startswith("SDF"))

    # Generate cell models from the kit's Liberty, outside the repository
    scratch = Path(tempfile.mkdtemp(prefix="lltx_scan_", dir="/tmp"))
    try:
        flavors = set()
        for name in masters:
            match = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
            if match and name not in OWN_MODELS:
                if match[1] not in FLAVORS:
                    fail(f"master {name} has an unknown flavor")
                flavors.add(FLAVORS[match[1]])
        script = []
        for flavor in sorted(flavors):
            for family in FAMILIES:
                files = sorted(library.glob(f"asap7sc7p5t_{family}_{flavor}_TT_nldm_*.lib*"))
                if len(files) != 1:
                    fail(f"expected one {family} {flavor} TT Liberty file, found {len(files)}")
                script.append(f"read_liberty -ignore_miss_func {files[0]}")
        script.append("delete ICG*")
        script.append(f"write_verilog -noattr {scratch / 'cells.v'}")
        (scratch / "cells.ys").write_text("\n".join(script) + "\n")
        print(f"scan shift: generating models for {', '.join(sorted(flavors))} in {scratch}")
        models = run(["yosys", "-q", "-s", str(scratch / "cells.ys")], out / "models.log", args.timeout,
                     dict(os.environ, TMPDIR="/tmp"))
        if models.returncode != 0:
            fail("yosys could not read the Liberty files")
        generated = set(re.findall(r"^module (\S+)\(", (scratch / "cells.v").read_text(), re.M))
        missing = sorted(name for name in masters if name not in generated and name not in OWN_MODELS)
        if missing:
            fail(f"no model for {', '.join(missing)}")

        # Compile and run the shift bench
        cycles = max((length for length, _, _ in traced.values()), default=scan_flops // 8) + 160
        compile_command = ["iverilog", "-g2012", "-o", str(scratch / "scan.vvp"), "-s", "scan_shift_tb",
                           "tests/scan/scan_shift_tb.sv", str(out / "netlist.v"), str(scratch / "cells.v"),
                           *[str(path) for path in OWN_MODELS.values()]]
        compiled = run(compile_command, out / "compile.log", args.timeout)
        if compiled.returncode != 0:
            print(compiled.stdout[-3000:])
            fail("the netlist did not compile")
        simulation = run(["vvp", "-n", str(scratch / "scan.vvp"), f"+cycles={cycles}"], out / "simulation.log",
                         args.timeout, show="scan shift")
    finally:
        shutil.rmtree(scratch, ignore_errors=True)

    # Compare the simulated chains with the trace
    sim_ok = simulation.returncode == 0 and "SCAN SHIFT PASS" in simulation.stdout
    simulated = {}
    for line in simulation.stdout.splitlines():
        match = re.match(r"scan shift: chain (\d+) length (\d+) inverting (\d) mismatches (\d+) checked (\d+)$", line)
        if match:
            simulated[int(match[1])] = (int(match[2]), int(match[3]), int(match[4]), int(match[5]))
        elif line.startswith("scan shift: chain") and "reads" not in line and "never" not in line:
            fail(f"unparsed bench line: {line}")
    failures = []
    if not trace_ok:
        failures.append("the trace found errors")
    if not sim_ok:
        failures.append("the shift bench failed")
    if len(traced) != 8:
        failures.append(f"{len(traced)} chains traced, expected 8")
    print()
    print(f"{'chain':>5} {'traced':>7} {'simulated':>9} {'inverting':>9} {'checked':>7} {'mismatches':>10}")
    for chain in range(8):
        trace_length, trace_inverting, _ = traced.get(chain, (None, None, None))
        if chain not in simulated:
            failures.append(f"chain {chain} was not simulated to a known output")
            print(f"{chain:>5} {str(trace_length):>7} {'-':>9}")
            continue
        length, inverting, mismatches, checked = simulated[chain]
        print(f"{chain:>5} {str(trace_length):>7} {length:>9} {inverting:>9} {checked:>7} {mismatches:>10}")
        if (length, inverting) != (trace_length, trace_inverting):
            failures.append(f"chain {chain}: simulated length {length} inverting {inverting}, "
                            f"traced {trace_length} inverting {trace_inverting}")
        if checked < 128:
            failures.append(f"chain {chain}: only {checked} bits checked")
    total = sum(values[0] for values in simulated.values())
    print(f"scan shift: {total} flops shifted, {scan_flops} scan flops in the netlist")
    if total != scan_flops:
        failures.append(f"the chains hold {total} flops, the netlist has {scan_flops} scan flops")
    if failures:
        for failure in failures:
            print(f"scan shift: {failure}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    lengths = ", ".join(str(simulated[chain][0]) for chain in range(8))
    print(f"scan shift: chain lengths {lengths}")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# B1's bench on the RTL before the change: configuration
#
# Usage: b1_bench_bad.py B1_DESIGN_JSON B1_TOML OUT_DIR
# Writes OUT_DIR/design.json, B1's design with the ECO revision's RTL and
# B1's bench, and OUT_DIR/lltx.toml, B1's configuration without the files
# of a layout ([files], [frozen], [[rebuilt]]) and with that design.
import json
import os
import re
import sys

design_json, toml, out = sys.argv[1:4]
os.makedirs(out, exist_ok=True)
design = json.load(open(design_json))
files = [f.replace("build/b1/rtl/", "build/eco2/rtl/") for f in design["files"]]
if files == design["files"]:
    sys.exit(f"b1_bench_bad: {design_json} names no file under build/b1/rtl")
design["files"] = files
with open(os.path.join(out, "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)

kept = []
skip = False
for line in open(toml).read().splitlines():
    header = re.match(r"^\[+([a-z_.]+)\]+", line)
    if header:
        skip = header.group(1) in ("files", "frozen", "rebuilt")
    if line.startswith("design = "):
        line = f'design = "{out}/design.json"'
    if not skip:
        kept.append(line)
if not any(line.startswith("design = ") for line in kept):
    sys.exit(f"b1_bench_bad: {toml} has no design line")
with open(os.path.join(out, "lltx.toml"), "w") as handle:
    handle.write("# Written by flow/b1_bench_bad.py\n" + "\n".join(kept) + "\n")
print(f"b1_bench_bad: wrote {out}/design.json and {out}/lltx.toml")

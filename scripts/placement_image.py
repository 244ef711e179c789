#!/usr/bin/env python3
"""Placement picture"""

import argparse
import os
import struct
import subprocess
import sys
import tempfile
import zlib

# Unit colours by instance name prefix
UNITS = [
    ("u_slot_input", (230, 120, 40)),
    ("u_packer", (220, 200, 40)),
    ("u_encoder", (60, 170, 80)),
    ("u_replay", (70, 130, 220)),
    ("u_striper", (190, 80, 190)),
    ("u_cfg", (200, 60, 60)),
]
OTHER = (150, 150, 150)
SPARE = (0, 0, 0)
MACRO = (90, 90, 110)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    for prefix, colour in UNITS:
        if prefix in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a placed database with each unit in its own colour")
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=780)
    args = parser.parse_args()
    if not os.path.exists(args.database):
        sys.exit(f"placement_image: {args.database} not found")

    # Dump the placement
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "placement_image.tcl")
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "placement.txt")
        environment = dict(os.environ, IMAGE_DATABASE=args.database, IMAGE_DUMP=dump)
        subprocess.run(["openroad", "-no_splash", "-exit", script], env=environment, check=True,
                       stdout=subprocess.DEVNULL)
        with open(dump) as stream:
            lines = [line.split() for line in stream]

    # Scale the die to the picture
    _, x0, y0, x1, y1 = lines[0][:1] + [float(value) for value in lines[0][1:]]
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(BACKGROUND * (args.width * height))

    def fill(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(args.width - 1, max(left, int((box[2] - x0) * scale)))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height - 1, max(top, int((y1 - box[1]) * scale)))
        for row in range(top, bottom + 1):
            start = (row * args.width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    # Draw macros first, then cells
    for kind, *values in lines[1:]:
        if kind == "macro":
            fill([float(value) for value in values[:4]], MACRO)
    cells = 0
    spares = []
    for kind, *values in lines[1:]:
        if kind == "cell":
            box = [float(value) for value in values[:4]]
            if values[4].startswith("spare_"):
                spares.append(box)
            else:
                fill(box, colour_of(values[4]))
            cells += 1

    # Mark the ECO spare cells last, at least 3 pixels wide
    margin = 1.5 / scale
    for box in spares:
        fill([box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin], SPARE)
    write_png(args.png, args.width, height, pixels)
    print(f"placement_image: {cells} cells drawn into {args.png} ({args.width} x {height}), {len(spares)} spare cells in black")


if __name__ == "__main__":
    main()

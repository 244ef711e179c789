#!/usr/bin/env python3
"""Picture of a changed area"""

import argparse
import os
import subprocess
import sys
import tempfile

from placement_image import write_png

LAYERS = {"M1": (120, 120, 120), "M2": (40, 90, 220), "M3": (30, 160, 60), "M4": (220, 140, 20),
          "M5": (200, 40, 40), "M6": (150, 60, 190), "M7": (20, 170, 180)}
CELL = (225, 225, 225)
EDGE = (185, 185, 185)
SPARE = (120, 120, 120)
USED = (0, 0, 0)
MOVED = (240, 120, 120)


def main():
    parser = argparse.ArgumentParser(description="Draw the cells of a window and the wires of the changed nets")
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--nets", required=True, help="file with one changed net a line")
    parser.add_argument("--used", default="", help="comma-separated cells that the change connects")
    parser.add_argument("--pins", default="", help="comma-separated start cells whose pins moved")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    for path in (args.database, args.nets):
        if not os.path.exists(path):
            sys.exit(f"change_image: {path} not found")
    x0, y0, x1, y1 = (float(value) for value in args.window.split(","))

    # Dump the window
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "change_image.tcl")
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "change.txt")
        environment = dict(os.environ, IMAGE_DATABASE=args.database, IMAGE_DUMP=dump, IMAGE_WINDOW=args.window,
                           IMAGE_NETS=args.nets)
        subprocess.run(["openroad", "-no_splash", "-exit", script], env=environment, check=True,
                       stdout=subprocess.DEVNULL)
        lines = open(dump).read().split("\n")

    # Draw cells, then wires from the lowest layer up
    width = args.width
    height = int(width * (y1 - y0) / (x1 - x0))
    scale = width / (x1 - x0)
    pixels = bytearray([255]) * (width * height * 3)

    def fill(box, colour, edge=None):
        left, bottom, right, top = box
        a = max(0, int((left - x0) * scale))
        b = min(width - 1, int((right - x0) * scale))
        c = max(0, int((y1 - top) * scale))
        d = min(height - 1, int((y1 - bottom) * scale))
        for row in range(c, d + 1):
            for column in range(a, b + 1):
                on_edge = edge and (row in (c, d) or column in (a, b))
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(edge if on_edge else colour)

    used = set(args.used.split(",")) if args.used else set()
    moved = set(args.pins.split(",")) if args.pins else set()
    cells = wires = 0
    for line in lines:
        words = line.split()
        if words and words[0] == "cell":
            name = words[5]
            colour = USED if name in used else MOVED if name in moved else SPARE if name.startswith("spare_") else CELL
            fill(tuple(float(value) for value in words[1:5]), colour, EDGE)
            cells += 1
    for layer in sorted(LAYERS):
        for line in lines:
            words = line.split()
            if words and words[0] == "wire" and words[1] == layer:
                fill(tuple(float(value) for value in words[2:6]), LAYERS[layer])
                wires += 1
    write_png(args.png, width, height, pixels)
    print(f"change_image: {cells} cells and {wires} wire segments drawn into {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()

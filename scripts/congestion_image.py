#!/usr/bin/env python3
"""Congestion picture"""

import argparse
import os
import subprocess
import sys
import tempfile

from placement_image import write_png

# Share of each layer's tracks that global routing may use, as set before it
RESERVED = {"M2": 0.50, "M3": 0.35, "M4": 0.10, "M5": 0.10, "M6": 0.10, "M7": 0.10}
MACRO_EDGE = (40, 40, 60)


def colour_of(ratio):
    # Ramp from white through green and yellow to red at full use
    stops = [(0.0, (255, 255, 255)), (0.4, (120, 200, 120)), (0.7, (240, 220, 60)), (1.0, (220, 40, 40))]
    ratio = min(max(ratio, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Route a database globally and draw the share of free tracks that its wires use")
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--tile", type=float, default=1.14, help="tile size in um")
    parser.add_argument("--pixels", type=int, default=3, help="pixels for each tile")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not os.path.exists(args.database):
        sys.exit(f"congestion_image: {args.database} not found")

    # Route and dump the segments
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    script = os.path.join(root, "scripts", "congestion_image.tcl")
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "layout.txt")
        segments_file = os.path.join(folder, "segments.txt")
        environment = dict(os.environ, IMAGE_DATABASE=args.database, IMAGE_DUMP=dump,
                           IMAGE_SEGMENTS=segments_file, LLTX_ROOT=root)
        subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(args.threads), script],
                       env=environment, check=True, stdout=subprocess.DEVNULL)
        with open(dump) as stream:
            lines = [line.split() for line in stream]
        segments = []
        with open(segments_file) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 6 and fields[2] == fields[5]:
                    segments.append((fields[2], [int(fields[0]) / 1000.0, int(fields[1]) / 1000.0,
                                                 int(fields[3]) / 1000.0, int(fields[4]) / 1000.0]))
    if not segments:
        sys.exit("congestion_image: no routed segments")

    die = [float(value) for value in lines[0][1:5]]
    pitches = {fields[1]: float(fields[3]) for fields in lines if fields[0] == "layer"}
    macros = [[float(value) for value in fields[1:5]] for fields in lines if fields[0] == "macro"]
    columns = int((die[2] - die[0]) / args.tile)
    rows = int((die[3] - die[1]) / args.tile)

    def tile_of(x, y):
        return min(columns - 1, int((x - die[0]) / args.tile)), min(rows - 1, int((y - die[1]) / args.tile))

    # Count the wires that cross each tile's east or north edge on each
    # layer, as the global router counts its edges
    directions = {fields[1]: fields[2] for fields in lines if fields[0] == "layer"}
    counts = {layer: [0] * (columns * rows) for layer in RESERVED}
    for layer, (x1, y1, x2, y2) in segments:
        if layer not in counts:
            continue
        column1, row1 = tile_of(min(x1, x2), min(y1, y2))
        column2, row2 = tile_of(max(x1, x2), max(y1, y2))
        grid = counts[layer]
        if directions[layer] == "HORIZONTAL":
            for column in range(column1, column2):
                grid[row1 * columns + column] += 1
        else:
            for row in range(row1, row2):
                grid[row * columns + column1] += 1

    # Mark the tiles over macros, where M2 to M4 are blocked
    blocked = [False] * (columns * rows)
    for box in macros:
        column1, row1 = tile_of(box[0] + 0.01, box[1] + 0.01)
        column2, row2 = tile_of(box[2] - 0.01, box[3] - 0.01)
        for row in range(row1, row2 + 1):
            for column in range(column1, column2 + 1):
                blocked[row * columns + column] = True

    # Take the fullest layer in each tile
    usage = [0.0] * (columns * rows)
    for layer, grid in counts.items():
        capacity = args.tile / pitches[layer] * (1.0 - RESERVED[layer])
        for index, count in enumerate(grid):
            if count and not (blocked[index] and layer in ("M2", "M3", "M4")):
                usage[index] = max(usage[index], count / capacity)

    # Draw, north up, with the macro outlines
    width = columns * args.pixels
    height = rows * args.pixels
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            colour = bytes(colour_of(usage[row * columns + column]))
            for y in range((rows - 1 - row) * args.pixels, (rows - row) * args.pixels):
                start = (y * width + column * args.pixels) * 3
                pixels[start:start + args.pixels * 3] = colour * args.pixels
    for box in macros:
        left = int((box[0] - die[0]) / args.tile * args.pixels)
        right = min(width - 1, int((box[2] - die[0]) / args.tile * args.pixels))
        top = max(0, height - 1 - int((box[3] - die[1]) / args.tile * args.pixels))
        bottom = min(height - 1, height - 1 - int((box[1] - die[1]) / args.tile * args.pixels))
        for x in range(left, right + 1):
            for y in (top, bottom):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(MACRO_EDGE)
        for y in range(top, bottom + 1):
            for x in (left, right):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(MACRO_EDGE)
    write_png(args.png, width, height, pixels)
    full = sum(1 for value in usage if value >= 1.0)
    print(f"congestion_image: {len(segments)} segments in {columns} x {rows} tiles of {args.tile:.2f} um, "
          f"{full} tiles at or over the free tracks of some layer, worst {max(usage):.2f}, into {args.png}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS or a DEF with its LEFs as a PNG")
    parser.add_argument("layout", help="GDS file, or DEF file with --lef")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF, technology first")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", default="", help="comma-separated layer numbers to show; all if empty")
    parser.add_argument("--window", default="", help="x0,y0,x1,y1 in um to draw; the whole layout if empty")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
    if not os.path.exists(args.layout):
        sys.exit(f"layout_image: {args.layout} not found")

    # Load the layout
    view = lay.LayoutView()
    options = db.LoadLayoutOptions()
    if args.lef:
        options.lefdef_config.lef_files = args.lef
        options.lefdef_config.read_lef_with_def = False
    view.load_layout(args.layout, options, True)
    view.load_layer_props(os.path.join(platform, "asap7.lyp"))
    view.max_hier()

    # Keep the chosen layers
    if args.layers:
        wanted = {int(number) for number in args.layers.split(",")}
        iterator = view.begin_layers()
        while not iterator.at_end():
            properties = iterator.current()
            properties.visible = properties.source_layer in wanted
            view.set_layer_properties(iterator, properties)
            iterator.next()

    # Draw and save
    view.zoom_fit()
    if args.window:
        x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
        view.zoom_box(db.DBox(x0, y0, x1, y1))
    box = view.box()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"layout_image: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Picture of a merged GDS on its diffusion layer, with the cells of every level drawn."""

import argparse
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

# IHP SG13G2 GDS layers drawn, bottom to top, with a fill colour each
# (layer, datatype), colour, name and stipple (0 is solid, 1 is a frame only)
LAYERS = [
    ((1, 0), 0x3f9f3f, "Activ", 0),
    ((8, 0), 0x3f6fdf, "Metal1", 0),
    ((10, 0), 0xdf9f3f, "Metal2", 0),
    ((30, 0), 0x3fbfbf, "Metal3", 0),
    ((50, 0), 0xbf5fbf, "Metal4", 0),
    ((67, 0), 0xbfbf3f, "Metal5", 1),
    ((126, 0), 0x9f9f9f, "TopMetal1", 9),
    ((134, 0), 0x6f6f6f, "TopMetal2", 9),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--all-layers", action="store_true", help="draw the metals too, which hide the cells")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"FAIL {args.gds}: no single top cell")
    box = top.dbbox()
    if box.empty():
        sys.exit(f"FAIL {args.gds}: empty top cell")
    height = int(args.width * box.height() / box.width())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.max_hier()
    drawn = 0
    for (layer, datatype), colour, name, stipple in LAYERS:
        if name != "Activ" and not args.all_layers:
            continue
        if layout.find_layer(layer, datatype) is None:
            continue
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = stipple
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)
        drawn += 1
    if drawn == 0:
        sys.exit(f"FAIL {args.gds}: none of the drawn layers is in the layout")
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    if not pathlib.Path(args.png).exists() or pathlib.Path(args.png).stat().st_size == 0:
        sys.exit(f"FAIL {args.png} not written")
    print(f"{args.png}: {args.width} x {height} px of {top.name}, {box.width():.1f} x {box.height():.1f} um, {drawn} layers")


if __name__ == "__main__":
    main()

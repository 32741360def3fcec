#!/usr/bin/env python3
"""The same window of a level's GDS before and after release 1.6, side by side: supply straps and fill."""

import argparse
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

# (layer, datatype), colour, name, stipple (0 is solid, 1 a frame only)
LAYERS = [
    ((67, 0), 0xbfbf3f, "Metal5", 1),
    ((67, 22), 0xe0e0a0, "Metal5 fill", 0),
    ((126, 0), 0x3f6fdf, "TopMetal1", 0),
    ((126, 22), 0x9fb7ef, "TopMetal1 fill", 0),
    ((134, 0), 0xdf5f3f, "TopMetal2", 1),
    ((134, 22), 0xefaf9f, "TopMetal2 fill", 1),
]


def window_shapes(gds, window, layers, target, shift):
    """Copies the window's shapes of the drawn layers, flattened, into target, moved right by shift."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"FAIL {gds}: no single top cell")
    clip = db.Region(window.to_itype(layout.dbu))
    move = db.ICplxTrans(db.Vector(int(round(shift / layout.dbu)), 0))
    copied = {}
    for (layer, datatype), _, name, _ in LAYERS:
        if name.split()[0] not in layers:
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec_overlapping(index, window.to_itype(layout.dbu))) & clip
        target_layer = target.layout().layer(layer, datatype)
        target.shapes(target_layer).insert(region.transformed(move))
        copied[name] = region.count()
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--window", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="um")
    parser.add_argument("--layers", nargs="+", default=["TopMetal1", "TopMetal2"])
    parser.add_argument("--width", type=int, default=1400, help="pixels")
    parser.add_argument("png")
    args = parser.parse_args()

    window = db.DBox(*args.window)
    gap = 0.05 * window.width()
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("before_after")
    for label, gds, shift in (("before", args.before, 0.0), ("after", args.after, window.width() + gap)):
        copied = window_shapes(gds, window, args.layers, cell, shift)
        if not copied:
            sys.exit(f"FAIL {gds}: none of the drawn layers is in the window")
        print(f"{label}: {gds}, " + ", ".join(f"{name} {count}" for name, count in copied.items()))
    scratch = pathlib.Path(args.png).with_suffix(".gds")
    layout.write(str(scratch))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(str(scratch), True)
    view.max_hier()
    for (layer, datatype), colour, name, stipple in LAYERS:
        if layout.find_layer(layer, datatype) is None:
            continue
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = stipple
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)
    whole = db.DBox(window.left, window.bottom, window.right + gap + window.width(), window.top)
    height = int(args.width * whole.height() / whole.width())
    view.zoom_box(whole)
    view.save_image(args.png, args.width, height)
    scratch.unlink()
    if not pathlib.Path(args.png).exists() or pathlib.Path(args.png).stat().st_size == 0:
        sys.exit(f"FAIL {args.png} not written")
    print(f"{args.png}: {args.width} x {height} px, window {window}, before on the left")


if __name__ == "__main__":
    main()

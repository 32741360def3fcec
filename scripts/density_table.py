#!/usr/bin/env python3
# a record table, not a check: it judges no density and exits non-zero only on an unreadable input
"""Each layer's density in a level's GDS, globally and over the 800 um windows of the kit's density rules."""

import argparse
import sys
import time

import klayout.db as db

# name, drawn (layer, datatype) list, fill, slit, windowed; formed as in the
# kit's density rules (SG13G2 Layout Rules, AFil, GFil, Mn, MFil, TM1, TM2)
LAYERS = [
    ("Activ", [(1, 0), (1, 20)], (1, 22), None, True),
    ("GatPoly", [(5, 0)], (5, 22), None, False),
    ("Metal1", [(8, 0)], (8, 22), (8, 24), True),
    ("Metal2", [(10, 0)], (10, 22), (10, 24), True),
    ("Metal3", [(30, 0)], (30, 22), (30, 24), True),
    ("Metal4", [(50, 0)], (50, 22), (50, 24), True),
    ("Metal5", [(67, 0)], (67, 22), (67, 24), True),
    ("TopMetal1", [(126, 0)], (126, 22), (126, 24), False),
    ("TopMetal2", [(134, 0)], (134, 22), (134, 24), False),
]
PR_BOUNDARY = (189, 0)
EDGE_SEAL = (39, 4)
WINDOW = 800.0
STEP = WINDOW / 2


def fail(text):
    print(f"density table: {text}", file=sys.stderr)
    sys.exit(1)


class TileAreas(db.TileOutputReceiver):
    def __init__(self, store, key):
        self.store = store
        self.key = key

    def put(self, ix, iy, tile, value, dbu, clip):
        self.store[(ix, iy, self.key)] = value


def chip_outline(layout, top):
    """The density area as the kit takes it: prBoundary, else the edge seal's boundary, else the layout's extent."""
    for source, (layer, datatype) in (("prBoundary", PR_BOUNDARY), ("edge seal", EDGE_SEAL)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            return source, region
    return "layout extent", db.Region(top.bbox())


def window_corners(box):
    """Lower-left corners of the windows: stepped by half a window from the lower left, and rows and columns
    that end on the top and right edges where the steps fall short of them."""
    width, height = box.width(), box.height()
    columns = max(1 + int((width - WINDOW) // STEP), 1)
    rows = max(1 + int((height - WINDOW) // STEP), 1)
    xs = [box.left + STEP * column for column in range(columns)]
    ys = [box.bottom + STEP * row for row in range(rows)]
    top_row = height > WINDOW + (rows - 1) * STEP
    right_column = width > WINDOW + (columns - 1) * STEP
    top_y = box.bottom + max(height - WINDOW, 0)
    right_x = box.left + max(width - WINDOW, 0)
    corners = [(x, y) for x in xs for y in ys]
    if top_row:
        corners += [(x, top_y) for x in xs]
    if right_column:
        corners += [(right_x, y) for y in ys]
    if (top_row and width > WINDOW) or (right_column and height > WINDOW):
        corners.append((right_x, top_y))
    inside = [(x, y) for x, y in corners if x + WINDOW <= box.right + 1e-6 and y + WINDOW <= box.top + 1e-6]
    return sorted(set(inside))


def tile_script(present, windows_only):
    """Per tile and layer: areas of the drawn shapes, the fill and both, merged and clipped to the tile; for the
    edge windows only both, of the layers with window rules."""
    lines = []
    for name, drawn, fill, slit, windowed in LAYERS:
        if windows_only and not windowed:
            continue
        drawn_inputs = [f"{name}_{layer}_{datatype}" for layer, datatype in drawn if (layer, datatype) in present]
        if not drawn_inputs:
            continue
        drawn_term = " + ".join(drawn_inputs)
        fill_term = f"{name}_{fill[0]}_{fill[1]}" if fill in present else None
        slit_term = f" - {name}_{slit[0]}_{slit[1]}" if slit in present else ""
        if windows_only:
            union = drawn_term + (f" + {fill_term}" if fill_term else "")
            lines.append(f"_output({name}_both_area, ((({union}){slit_term}) & _tile).area);")
            continue
        lines.append(f"var {name}_drawn = (({drawn_term}){slit_term}) & _tile;")
        lines.append(f"_output({name}_drawn_area, {name}_drawn.area);")
        if fill_term:
            lines.append(f"var {name}_fill = ({fill_term}{slit_term}) & _tile;")
            lines.append(f"_output({name}_fill_area, {name}_fill.area);")
            lines.append(f"_output({name}_both_area, ({name}_drawn + {name}_fill).merged.area);")
    return "\n".join(lines)


def field_start(position, start):
    """Origin of the tile field that holds a window edge: the chip's own where the edge is on its steps."""
    steps = (position - start) / STEP
    return start if abs(steps - round(steps)) < 1e-9 else position


def tile_areas(layout, top, present, origin, counts, threads, windows_only):
    """Areas per STEP-sized tile over one tile field, keyed by (column, row, quantity)."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(STEP, STEP)
    processor.tile_origin(*origin)
    processor.tiles(*counts)
    for name, drawn, fill, slit, windowed in LAYERS:
        if windows_only and not windowed:
            continue
        for layer, datatype in drawn + [fill] + ([slit] if slit else []):
            if (layer, datatype) in present:
                processor.input(f"{name}_{layer}_{datatype}", layout, top.cell_index(),
                                layout.find_layer(layer, datatype))
    # the receivers must stay referenced until the processor has run
    store = {}
    receivers = []
    for name, *_ in LAYERS:
        for quantity in ("drawn", "fill", "both"):
            receiver = TileAreas(store, (name, quantity))
            receivers.append(receiver)
            processor.output(f"{name}_{quantity}_area", receiver)
    processor.queue(tile_script(present, windows_only))
    processor.execute(f"density tiles at {origin[0]:.2f}, {origin[1]:.2f}")
    return store


def layer_area(store, name, quantity, cells):
    """Summed area in dbu squared; the drawn area stands for both where a layer has no fill."""
    total = 0
    for column, row in cells:
        value = store.get((column, row, (name, quantity)))
        if value is None and quantity == "both":
            value = store.get((column, row, (name, "drawn")))
        total += value or 0
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--label", default="", help="title line of the table")
    parser.add_argument("--absent", nargs="*", default=[], help="layers that the level does not draw")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--windows", help="file for every window's density, drawn and fill together")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    present = set()
    for info in layout.layer_infos():
        present.add((info.layer, info.datatype))
    for name, drawn, *_ in LAYERS:
        if name not in args.absent and not any(pair in present for pair in drawn):
            fail(f"{args.gds} has no {name} ({drawn[0][0]}/{drawn[0][1]})")

    # tile fields
    dbu = layout.dbu
    source, outline = chip_outline(layout, top)
    chip = outline.bbox().to_dtype(dbu)
    chip_area = outline.area() * dbu * dbu
    corners = window_corners(chip)
    columns = -(-int(round(chip.width() * 1000)) // int(STEP * 1000))
    rows = -(-int(round(chip.height() * 1000)) // int(STEP * 1000))
    origins = {(chip.left, chip.bottom): (columns, rows)}
    for x, y in corners:
        origin = (field_start(x, chip.left), field_start(y, chip.bottom))
        if origin not in origins:
            origins[origin] = (columns if origin[0] == chip.left else 2, rows if origin[1] == chip.bottom else 2)
    base_origin = (chip.left, chip.bottom)
    fields = {origin: tile_areas(layout, top, present, origin, counts, args.threads, origin != base_origin)
              for origin, counts in origins.items()}

    # global densities
    base = fields[base_origin]
    every_tile = [(column, row) for column in range(columns) for row in range(rows)]
    table = []
    every_window = []
    for name, drawn, fill, slit, windowed in LAYERS:
        if name in args.absent and not any(pair in present for pair in drawn):
            table.append((name, None, None, None, None, None))
            continue
        percent = [100.0 * layer_area(base, name, quantity, every_tile) * dbu * dbu / chip_area
                   for quantity in ("drawn", "fill", "both")]
        lowest = highest = None
        if windowed and corners:
            densities = []
            for x, y in corners:
                field_x, field_y = field_start(x, chip.left), field_start(y, chip.bottom)
                column = int(round((x - field_x) / STEP))
                row = int(round((y - field_y) / STEP))
                cells = [(column, row), (column + 1, row), (column, row + 1), (column + 1, row + 1)]
                window = db.Region(db.DBox(x, y, x + WINDOW, y + WINDOW).to_itype(dbu))
                window_area = (outline & window).area()
                area = layer_area(fields[(field_x, field_y)], name, "both", cells)
                densities.append((100.0 * area / window_area, x, y))
            lowest, highest = min(densities), max(densities)
            every_window += [(name, x, y, density) for density, x, y in densities]
        table.append((name, *percent, lowest, highest))

    # table
    print(args.label or f"{args.gds} ({args.top})")
    print(f"{args.gds}, cell {args.top}, chip {chip.width():.2f} x {chip.height():.2f} um ({source}, "
          f"{chip_area:.2f} um2), {len(corners)} windows of {WINDOW:.0f} um")
    header = ("layer", "drawn %", "fill %", "total %", "lowest window %", "at x, y (um)", "highest window %",
              "at x, y (um)")
    rows_text = [header]
    for name, drawn_percent, fill_percent, both_percent, lowest, highest in table:
        if drawn_percent is None:
            rows_text.append((name, "absent", "", "", "", "", "", ""))
            continue
        row = [name, f"{drawn_percent:.2f}", f"{fill_percent:.2f}", f"{both_percent:.2f}"]
        for extreme in (lowest, highest):
            if extreme is None:
                row += ["-", ""]
            else:
                row += [f"{extreme[0]:.2f}", f"{extreme[1]:.2f}, {extreme[2]:.2f}"]
        rows_text.append(tuple(row))
    widths = [max(len(row[index]) for row in rows_text) for index in range(len(header))]
    for row in rows_text:
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        print("  ".join(cells).rstrip())
    print()
    if args.windows:
        with open(args.windows, "w") as stream:
            for name, x, y, density in every_window:
                print(f"{name} {x:.3f} {y:.3f} {density:.3f}", file=stream)
    print(f"{args.gds}: {time.time() - start:.0f} s", file=sys.stderr)


if __name__ == "__main__":
    main()

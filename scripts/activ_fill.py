#!/usr/bin/env python3
"""Activ fill in a level's top cell, in the room that no cell takes (SG13G2 Layout Rules, Activ:filler)."""

import argparse
import sys
import time

import klayout.db as db

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
# device layers that the fill keeps away from, with the rule's space in um:
# Activ (AFil.c1), GatPoly and Cont (AFil.c), NWell and nBuLay (AFil.d),
# TRANS (AFil.e)
KEEP_FROM = [((1, 0), 0.42), ((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.0), ((32, 0), 1.0), ((26, 0), 1.0)]
# AFil.a (widest fill), AFil.b (space between fill shapes)
SQUARE = 5.0
SPACE = 1.0
# AFil.a1, the narrowest fill
MINIMUM = 1.0


def fail(text):
    print(f"FAIL activ fill: {text}")
    sys.exit(1)


def spans(start, length, side, pitch, smallest):
    """Whole shapes along one side of a rectangle, and a narrower last one where room is left."""
    result = []
    position = start
    while position + side <= start + length:
        result.append((position, side))
        position += pitch
    if start + length - position >= smallest:
        result.append((position, start + length - position))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--outline", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="the die in um; the top cell's box by default")
    parser.add_argument("--cell-margin", type=float, default=1.1,
                        help="um from every cell's box: the widest of the rules' spaces, since a cell's wells, "
                        "contacts and poly reach its edge")
    parser.add_argument("--edge-margin", type=float, default=1.0, help="um inside the outline")
    parser.add_argument("--target", type=float, default=None,
                        help="Activ density in percent to stop at, over the outline; all room is filled by default")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))
    outline = db.Box(*(um(value) for value in args.outline)) if args.outline else top.bbox()
    if outline.empty():
        fail("empty outline")

    # No fill lies over a cell or near its edge, where its wells, contacts
    # and poly reach, and the top cell's own device shapes keep their
    # rule's space from it.
    cells = db.Region()
    for instance in top.each_inst():
        cells.insert(instance.bbox())
    if cells.is_empty():
        fail(f"{args.top} places no cell")
    cells.merge()
    blocked = cells.sized(um(args.cell_margin))
    for (layer, datatype), space in KEEP_FROM:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        blocked += db.Region(top.shapes(index)).sized(um(space))
    room = db.Region(outline).sized(-um(args.edge_margin)) - blocked
    room.merge()

    # The room in rectangles: horizontal bands, joined again where a band
    # continues another with the same sides. Each rectangle takes a grid of
    # its own from its corner, half a space inside its edges, so that shapes
    # of neighbouring rectangles stay a space apart.
    bands = {}
    for band in room.decompose_trapezoids_to_region(db.Polygon.TD_simple).each():
        box = band.bbox()
        below = bands.pop((box.left, box.right, box.bottom), None)
        if below is not None:
            box = db.Box(box.left, below.bottom, box.right, box.top)
        bands[(box.left, box.right, box.top)] = box
    half = um(SPACE / 2)
    smallest = um(MINIMUM)
    pitch = um(SQUARE + SPACE)
    side = um(SQUARE)
    squares = db.Region()
    for box in bands.values():
        if box.width() < smallest + 2 * half or box.height() < smallest + 2 * half:
            continue
        inner = box.enlarged(-half, -half)
        if inner.empty() or inner.width() < smallest or inner.height() < smallest:
            continue
        for x, width in spans(inner.left, inner.width(), side, pitch, smallest):
            for y, height in spans(inner.bottom, inner.height(), side, pitch, smallest):
                squares.insert(db.Box(x, y, x + width, y + height))

    def merged_area(datatype_pair):
        index = layout.find_layer(*datatype_pair)
        if index is None:
            return 0
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        return region.area()

    drawn = merged_area(ACTIV)
    below = merged_area(ACTIV_FILL)
    area = outline.area()
    if args.target is not None:
        need = args.target / 100.0 * area - drawn - below
        if need <= 0:
            squares = db.Region()
        else:
            kept = db.Region()
            for square in squares.each():
                if kept.area() >= need:
                    break
                kept.insert(square)
            squares = kept
    fill_index = layout.layer(*ACTIV_FILL)
    top.shapes(fill_index).insert(squares)
    # no timestamps, so that the same fill gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)

    print(f"outline {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um, room {room.area() * dbu * dbu / 1e6:.4f} mm2")
    print(f"Activ fill: {squares.count()} shapes of {MINIMUM} to {SQUARE} um, {squares.area() * dbu * dbu / 1e6:.4f} mm2")
    print(f"Activ density over the outline: {100 * drawn / area:.2f}% drawn, {100 * below / area:.2f}% fill of the cells below, "
          f"{100 * (drawn + below + squares.area()) / area:.2f}% with this cell's fill")
    print(f"time {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()

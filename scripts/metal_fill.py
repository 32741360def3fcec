import argparse
import fnmatch
import multiprocessing
import sys
import time
from dataclasses import dataclass

import klayout.db as kdb

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
GRID = 0.005


@dataclass(frozen=True)
class Rules:
    min_width: float
    max_width: float
    fill_space: float
    metal_space: float
    trans_space: float


# SG13G2 Layout Rules, Metal(n=1-5):filler, TopMetal1:filler and
# TopMetal2:filler (MFil.a1 to MFil.d, TM1Fil.a to TM1Fil.d, TM2Fil.a to TM2Fil.d)
METAL_RULES = Rules(min_width=1.0, max_width=5.0, fill_space=0.42, metal_space=0.42, trans_space=1.0)
TOP_METAL_RULES = Rules(min_width=5.0, max_width=10.0, fill_space=3.0, metal_space=3.0, trans_space=4.9)


@dataclass(frozen=True)
class Pattern:
    shapes: tuple
    metal_space: float
    edge_margin: float


@dataclass(frozen=True)
class Layer:
    gds: int
    vertical: bool
    rules: Rules
    pattern: Pattern


# fill shapes (across, along, gap) in um to the routing direction
#
# each size fills what the larger ones left, its pattern shifted to suit
# each open area. A 1 um gap between 5 um squares holds an open area at
# 69%, under the 75% window limit of MFil.k. Bars at the rules' own
# spacing take the narrow runs between wires, and Metal2, the sparsest
# layer as routed, also takes 1 um squares.
#
# the edge margin keeps fill clear of the next level's wires that end on
# the block's pins. A Metal2 pin reaches 0.72 um in and a via on it about
# 0.5 um more, which leaves the 0.42 um of MFil.c within 2 um. A TopMetal1
# pin reaches 1.64 um in, and TM1Fil.c asks 3 um beyond it.
METAL_SHAPES = ((5.0, 5.0, 1.0), (3.0, 5.0, 0.42), (2.0, 5.0, 0.42), (1.0, 5.0, 0.42), (1.0, 2.0, 0.42))
METAL_PATTERN = Pattern(shapes=METAL_SHAPES, metal_space=0.42, edge_margin=2.0)
METAL2_PATTERN = Pattern(shapes=METAL_SHAPES + ((1.0, 1.0, 0.42),), metal_space=0.42, edge_margin=2.0)
TOP_METAL_PATTERN = Pattern(
    shapes=((10.0, 10.0, 3.0), (5.0, 10.0, 3.0), (5.0, 5.0, 3.0)),
    metal_space=3.0, edge_margin=5.0)

# Mn.f, 0.6 um from a line wider than 10 um
WIDE_LINE = 10.0
WIDE_SPACE = 0.6

LAYERS = {
    "Metal1": Layer(8, False, METAL_RULES, METAL_PATTERN),
    "Metal2": Layer(10, True, METAL_RULES, METAL2_PATTERN),
    "Metal3": Layer(30, False, METAL_RULES, METAL_PATTERN),
    "Metal4": Layer(50, True, METAL_RULES, METAL_PATTERN),
    "Metal5": Layer(67, False, METAL_RULES, METAL_PATTERN),
    "TopMetal1": Layer(126, True, TOP_METAL_RULES, TOP_METAL_PATTERN),
    "TopMetal2": Layer(134, False, TOP_METAL_RULES, TOP_METAL_PATTERN),
}
LAYER_ORDER = list(LAYERS)

TILE = 200.0
PASSES = 4


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def layer_list(text):
    names = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-", 1)
            if first not in LAYERS or last not in LAYERS:
                fail(f"unknown layer range {part}")
            start, end = LAYER_ORDER.index(first), LAYER_ORDER.index(last)
            if start > end:
                fail(f"layer range {part} runs downwards")
            names += LAYER_ORDER[start:end + 1]
        elif part in LAYERS:
            names.append(part)
        else:
            fail(f"unknown layer {part}")
    return names


def check_pattern(name, layer):
    rules, pattern = layer.rules, layer.pattern
    values = [pattern.metal_space, pattern.edge_margin]
    for across, along, gap in pattern.shapes:
        if not rules.min_width <= min(across, along) <= max(across, along) <= rules.max_width:
            fail(f"{name} fill shape {across} x {along} um outside {rules.min_width} to {rules.max_width} um")
        if gap < rules.fill_space:
            fail(f"{name} fill gap {gap} um under {rules.fill_space} um")
        values += [across, along, gap]
    if any(abs(value / GRID - round(value / GRID)) > 1e-6 for value in values):
        fail(f"{name} pattern is off the {GRID} um grid")
    if pattern.metal_space < rules.metal_space:
        fail(f"{name} space to metal {pattern.metal_space} um under {rules.metal_space} um")
    if 2 * pattern.edge_margin < rules.fill_space:
        fail(f"{name} edge margin {pattern.edge_margin} um leaves fill on both sides of an edge too close")


# worker state, set before the pool forks
layout = None
top = None
job = None


def region_of(layers, box, pruned):
    if not layers:
        return kdb.Region()
    shapes = kdb.RecursiveShapeIterator(layout, top, layers, box, True)
    shapes.shape_flags = kdb.Shapes.SPolygons | kdb.Shapes.SBoxes | kdb.Shapes.SPaths
    if pruned:
        shapes.unselect_cells(pruned)
    return kdb.Region(shapes)


def fill_tile(tile):
    layer = job["layer"]
    pattern = layer.pattern
    dbu = layout.dbu
    metal_space = round(pattern.metal_space / dbu)
    trans_space = round(layer.rules.trans_space / dbu)
    gaps = [round(gap / dbu) for _, _, gap in pattern.shapes]

    # tiles stay half the widest gap inside their edges, so that fill in
    # two tiles never comes closer than that gap
    inset = (max(gaps) + 1) // 2
    x0, y0, x1, y1 = tile
    room = kdb.Box(x0, y0, x1, y1).enlarged(-inset, -inset)
    if room.empty():
        return [], 0
    reach = max(metal_space, trans_space, max(gaps), round(WIDE_SPACE / dbu)) + round(1.0 / dbu)
    query = room.enlarged(reach, reach)

    # what fill keeps away from
    metal = region_of(job["metal"], query, job["pruned"])
    metal.merge()
    blocked = metal.sized(metal_space)
    if layer.rules is METAL_RULES:
        half = round(WIDE_LINE / dbu) // 2
        blocked += metal.sized(-half).sized(half).sized(round(WIDE_SPACE / dbu))
    blocked += region_of(job["nofill"], query, [])
    blocked += region_of(job["trans"], query, []).sized(trans_space)
    for box in job["keep_out"]:
        if box.overlaps(query):
            blocked.insert(box)
    fills = region_of(job["fill"], query, job["pruned"])
    free = kdb.Region(room) - blocked
    if free.is_empty():
        return [], 0

    holder = layout.create_cell("fill_holder")
    target = layout.create_cell("fill_shape")
    grid = round(GRID / dbu)
    result = []
    off_grid = 0
    for across, along, gap in pattern.shapes:
        width, height = (across, along) if layer.vertical else (along, across)
        width, height, gap = round(width / dbu), round(height / dbu), round(gap / dbu)
        shape = kdb.Box(0, 0, width, height)
        region = free - fills.sized(gap)

        # each pass fits the pattern to every open polygon on its own, and
        # the next pass takes what is left at other origins
        for _ in range(PASSES):
            if region.is_empty():
                break
            holder.fill_region(region, target.cell_index(), shape, kdb.Vector(width + gap, 0),
                               kdb.Vector(0, height + gap), None)
            boxes = []
            for instance in holder.each_inst():
                for placement in instance.cell_inst.each_trans():
                    box = shape.transformed(placement)
                    if box.left % grid or box.bottom % grid:
                        off_grid += 1
                    else:
                        boxes.append(box)
            holder.clear_insts()
            kept = spaced(boxes, gap)
            if not kept:
                break
            result += [(box.left, box.bottom, box.right, box.top) for box in kept]
            placed = kdb.Region(kept)
            fills += placed
            region -= placed.sized(gap)
    layout.delete_cell(target.cell_index())
    layout.delete_cell(holder.cell_index())
    return result, off_grid


def spaced(boxes, gap):
    # two open polygons that meet at a corner get patterns of their own
    # origin, so their shapes can come closer than the gap there
    bucket = max(max(box.width(), box.height()) for box in boxes) + gap if boxes else 1
    near = {}
    kept = []
    for box in boxes:
        column, row = box.left // bucket, box.bottom // bucket
        neighbours = [other for i in (-1, 0, 1) for j in (-1, 0, 1) for other in near.get((column + i, row + j), [])]
        if all(max(other.left - box.right, box.left - other.right, other.bottom - box.top, box.bottom - other.top) >= gap
               for other in neighbours):
            kept.append(box)
            near.setdefault((column, row), []).append(box)
    return kept


def keep_out_boxes(keep_out, name, margin):
    boxes = []
    pruned = []
    for cells, layers in keep_out:
        if name not in layers:
            continue
        for instance in top.each_inst():
            if instance.cell_index in cells:
                bbox = layout.cell(instance.cell_index).bbox()
                for placement in instance.cell_inst.each_cplx_trans():
                    boxes.append(bbox.transformed(placement).enlarged(margin, margin))
        # a cell that is also placed deeper keeps its shapes as obstacles
        pruned += [index for index in cells if layout.cell(index).caller_cells() == [top.cell_index()]]
    return boxes, pruned


def layer_indexes(gds, datatypes):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == gds and datatypes(info.datatype):
            found.append(index)
    return found


def main():
    global layout, top, job
    parser = argparse.ArgumentParser(description="adds metal fill shapes to the top cell of a GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--keep-out-cell", action="append", default=[], metavar="NAME[:LAYERS]")
    parser.add_argument("--outline", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.threads < 1:
        fail(f"--threads {arguments.threads} is under 1")

    names = []
    for text in arguments.layers:
        names += [name for name in layer_list(text) if name not in names]
    for name in names:
        check_pattern(name, LAYERS[name])

    started = time.time()
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.top}")
    dbu = layout.dbu
    print(f"read {arguments.gds} in {time.time() - started:.1f} s, top cell {top.name} {top.dbbox()}")

    keep_out = []
    for text in arguments.keep_out_cell:
        pattern, _, layers = text.partition(":")
        cells = [cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatchcase(cell.name, pattern)]
        cells = [index for index in cells if index != top.cell_index()]
        if not cells:
            fail(f"no cell matches keep-out {pattern}")
        children = {instance.cell_index for instance in top.each_inst()}
        placed = [index for index in cells if index in children]
        if not placed:
            fail(f"no instance of {pattern} placed in {top.name}")
        keep_out.append((placed, layer_list(layers) if layers else LAYER_ORDER))
        print(f"keep-out {pattern}: {', '.join(layout.cell(index).name for index in placed)}")

    if arguments.outline:
        x1, y1, x2, y2 = arguments.outline
        outline = kdb.DBox(x1, y1, x2, y2).to_itype(dbu)
        if outline.empty() or outline.width() <= 0 or outline.height() <= 0:
            fail(f"outline {arguments.outline} is empty")
    else:
        outline = top.bbox()
    print(f"outline {outline.to_dtype(dbu)}")

    trans = layer_indexes(TRANS[0], lambda datatype: datatype == TRANS[1])
    no_metal_fill = layer_indexes(NO_METAL_FILL[0], lambda datatype: datatype == NO_METAL_FILL[1])

    for name in names:
        layer = LAYERS[name]
        drawn = layout.find_layer(layer.gds, 0)
        if drawn is None or top.bbox_per_layer(drawn).empty():
            fail(f"{arguments.gds} has no {name} ({layer.gds}/0) under {top.name}")
        fill_index = layout.find_layer(layer.gds, FILL_DATATYPE)
        if fill_index is not None and not top.shapes(fill_index).is_empty():
            fail(f"{top.name} already holds {name} fill ({layer.gds}/{FILL_DATATYPE})")

    fills = []
    total_count, total_area = 0, 0.0
    print(f"{'layer':10} {'shapes':>9} {'area um2':>12} {'of outline':>10} {'time s':>7}")
    for name in names:
        layer_started = time.time()
        layer = LAYERS[name]
        margin = round(layer.pattern.edge_margin / dbu)
        area = outline.enlarged(-margin, -margin)
        boxes, pruned = keep_out_boxes(keep_out, name, margin)
        job = {
            "layer": layer,
            "area": area,
            "metal": layer_indexes(layer.gds, lambda datatype: datatype not in (FILL_DATATYPE, NOFILL_DATATYPE)),
            "fill": layer_indexes(layer.gds, lambda datatype: datatype == FILL_DATATYPE),
            "nofill": layer_indexes(layer.gds, lambda datatype: datatype == NOFILL_DATATYPE) + no_metal_fill,
            "trans": trans,
            "keep_out": boxes,
            "pruned": pruned,
        }

        tile = round(TILE / dbu)
        tiles = [(x, y, min(x + tile, area.right), min(y + tile, area.top))
                 for x in range(area.left, area.right, tile) for y in range(area.bottom, area.top, tile)]
        with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
            results = pool.map(fill_tile, tiles, chunksize=1)
        shapes = [box for result, _ in results for box in result]
        off_grid = sum(count for _, count in results)
        fills.append((layer, shapes))

        area_um2 = sum((box[2] - box[0]) * (box[3] - box[1]) for box in shapes) * dbu * dbu
        total_count += len(shapes)
        total_area += area_um2
        share = 100.0 * area_um2 / (outline.area() * dbu * dbu)
        print(f"{name:10} {len(shapes):9d} {area_um2:12.0f} {share:9.2f}% {time.time() - layer_started:7.1f}", flush=True)
        if off_grid:
            print(f"{name}: left out {off_grid} shapes off the {GRID} um grid")

    for layer, shapes in fills:
        target = top.shapes(layout.layer(layer.gds, FILL_DATATYPE))
        for box in shapes:
            target.insert(kdb.Box(*box))
    try:
        # no timestamps, so that the same fill gives the same file
        options = kdb.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(arguments.out, options)
    except RuntimeError as error:
        fail(f"cannot write {arguments.out}: {error}")
    print(f"{'all':10} {total_count:9d} {total_area:12.0f} {'':10} {time.time() - started:7.1f}")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()

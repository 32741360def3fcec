#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

# metal stack by GDS layer number, as in the kit's layer table
AIM = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4"}
UPPER = {66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2", 9: "Passiv"}
LABEL_PURPOSES = {1: "label", 2: "pin", 25: "text"}
TEXT_LAYER = 63
THREADS = 4
BOX_LIMIT = 200000
WINDOW_MARGIN_UM = 1.0
PLACES_SHOWN = 5

# seeded copies of the earlier file, one box each
SEEDS = [("base_gatpoly", (5, 0)), ("base_activ_fill", (1, 22)), ("metal2", (10, 0)), ("metal5", (67, 0))]
SEED_SIZE_UM = 2.0


def layer_names():
    names = {}
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    try:
        text = open(path).read()
    except OSError:
        return names
    for name, number, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)</source>", text):
        names[(int(number), int(datatype))] = name.replace(".", " ")
    return names


def group(key, names):
    number, datatype = key
    purpose = names.get(key, "").split(" ")[-1]
    if number == TEXT_LAYER or purpose in LABEL_PURPOSES.values() or (not purpose and datatype in LABEL_PURPOSES):
        return "label"
    if number in AIM:
        return "aim"
    if number in UPPER:
        return "upper"
    return "base"


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RuntimeError(f"{path} cannot be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells")
    return layout


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def texts_of(shapes):
    return Counter(str(shape.text) for shape in shapes.each(db.Shapes.STexts))


def instance_table(layout, cell):
    table = {}
    for instance in cell.each_inst():
        array = instance.cell_inst
        key = (layout.cell(array.cell_index).name, str(array.cplx_trans))
        if array.is_regular_array():
            key += (str(array.a), str(array.b), array.na, array.nb)
        table.setdefault(key, []).append(instance)
    return table


# Outside the own shapes that differ and the instances without a match, a
# cell and its namesake in the other file have the same flat geometry, so
# the XOR is taken only in boxes around those places.
class Hierarchy:
    def __init__(self, before, after):
        self.layouts = (before, after)
        self.maps = (layer_map(before), layer_map(after))
        self.keys = sorted(set(self.maps[0]) | set(self.maps[1]))
        self.instances = {}
        self.cache = {}

    def own_boxes(self, cells, key):
        shapes = [cell.shapes(layout_map[key]) if key in layout_map else db.Shapes()
                  for cell, layout_map in zip(cells, self.maps)]
        if shapes[0].size() == 0 and shapes[1].size() == 0:
            return []
        boxes = [polygon.bbox() for polygon in (db.Region(shapes[0]) ^ db.Region(shapes[1])).each()]
        texts = [texts_of(item) for item in shapes]
        for text in ((texts[0] - texts[1]) + (texts[1] - texts[0])):
            boxes.append(db.Text.from_s(text).bbox())
        return boxes

    def pairing(self, cells):
        name = cells[0].name
        if name not in self.instances:
            tables = [instance_table(layout, cell) for layout, cell in zip(self.layouts, cells)]
            unmatched = []
            matched = {}
            for side in (0, 1):
                for instance_key, instances in tables[side].items():
                    others = tables[1 - side].get(instance_key, [])
                    unmatched += [(side, instance) for instance in instances[len(others):]]
                    if side == 0 and others:
                        transforms = matched.setdefault(instance_key[0], [])
                        transforms += list(instances[0].cell_inst.each_cplx_trans())
            self.instances[name] = (unmatched, matched)
        return self.instances[name]

    # None when there are too many boxes and the hierarchical XOR of the
    # whole top is faster
    def boxes(self, cells, key):
        name = (cells[0].name, key)
        if name in self.cache:
            return self.cache[name]
        found = self.own_boxes(cells, key)
        unmatched, matched = self.pairing(cells)

        for side, instance in unmatched:
            if key in self.maps[side]:
                box = instance.bbox(self.maps[side][key])
                if not box.empty():
                    found.append(box)

        for child_name, transforms in matched.items():
            inner = self.boxes([layout.cell(child_name) for layout in self.layouts], key)
            if inner is None or len(transforms) * len(inner) + len(found) > BOX_LIMIT:
                found = None
                break
            found += [box.transformed(transform) for transform in transforms for box in inner]

        if found is not None and len(found) > BOX_LIMIT:
            found = None
        self.cache[name] = found
        return found


def flat_texts(layout, cell, index, window):
    if window.is_empty():
        iterator = cell.begin_shapes_rec(index)
    else:
        iterator = db.RecursiveShapeIterator(layout, cell, index, window, False)
    iterator.shape_flags = db.Shapes.STexts
    found = Counter()
    while not iterator.at_end():
        found[str(iterator.shape().text.transformed(iterator.trans()))] += 1
        iterator.next()
    return found


def compare(before, after, names, every_layer):
    hierarchy = Hierarchy(before, after)
    layouts = (before, after)
    tops = (before.top_cell(), after.top_cell())
    store = db.DeepShapeStore()
    store.threads = THREADS
    area_unit = before.dbu * before.dbu
    margin = int(WINDOW_MARGIN_UM / before.dbu)
    rows = []
    for key in hierarchy.keys:
        row = {"key": key, "name": names.get(key, "unnamed"), "group": group(key, names),
               "removed": 0, "added": 0, "texts": 0, "area": 0.0, "method": "same hierarchy", "seconds": 0.0, "places": []}
        rows.append(row)
        start = time.time()
        boxes = None if every_layer else hierarchy.boxes(list(tops), key)
        if boxes == []:
            continue

        indexes = [layout_map.get(key) for layout_map in hierarchy.maps]
        if boxes is None:
            row["method"] = "xor of the whole top"
            window = db.Region()
            regions = [db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
                       for top, index in zip(tops, indexes)]
        else:
            window = db.Region()
            for box in boxes:
                window.insert(box.enlarged(margin, margin))
            window.merge()
            row["method"] = f"xor in {window.count()} windows"
            regions = [db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)) & window
                       if index is not None else db.Region()
                       for layout, top, index in zip(layouts, tops, indexes)]

        for field, difference in (("removed", regions[0] - regions[1]), ("added", regions[1] - regions[0])):
            difference.flatten()
            difference.merge()
            row[field] = difference.count()
            row["area"] += difference.area() * area_unit
            for polygon in difference.each():
                if len(row["places"]) == PLACES_SHOWN:
                    break
                row["places"].append(f"{field} {polygon.bbox().to_dtype(before.dbu)}")
        if row["group"] == "label":
            texts = [flat_texts(layout, top, index, window) if index is not None else Counter()
                     for layout, top, index in zip(layouts, tops, indexes)]
            row["texts"] = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        row["seconds"] = time.time() - start
    return rows


def changed(row):
    return row["removed"] + row["added"] + row["texts"]


def line(row):
    number, datatype = row["key"]
    text = (f"{number:>4}/{datatype:<3} {row['name']:<22} {row['group']:<6} {changed(row):>6} changed"
            f"  removed {row['removed']} added {row['added']}")
    if row["texts"] or row["group"] == "label":
        text += f" texts {row['texts']}"
    return text + f"  area {row['area']:.3f} um2  {row['method']}" + (f" {row['seconds']:.1f} s" if row["seconds"] else "")


def report(paths, every_layer, fill_base=()):
    names = layer_names()
    print(f"before {paths[0]}")
    print(f"after  {paths[1]}")
    print(f"layer names from the kit's layer table: {'yes' if names else 'no, numbers only'}")
    start = time.time()
    try:
        layouts = [load(path) for path in paths]
    except RuntimeError as error:
        print(f"FAIL mask changes: {error}")
        return 1
    read_seconds = time.time() - start
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        print(f"FAIL mask changes: database units differ, {layouts[0].dbu} and {layouts[1].dbu} um")
        return 1
    for path, layout in zip(paths, layouts):
        top = layout.top_cell()
        print(f"{path}: top {top.name}, {layout.cells()} cells, {top.child_instances()} instances in the top, "
              f"{top.dbbox().width() / 1000:.3f} x {top.dbbox().height() / 1000:.3f} mm")

    start = time.time()
    rows = compare(*layouts, names, every_layer)
    compare_seconds = time.time() - start

    print()
    print("changed shapes per layer on the flattened top cell: polygons of the merged XOR, that is polygons")
    print("only in before (removed) plus polygons only in after (added), and texts only in one of them.")
    print("Layers whose cells and instances match in both files are 'same hierarchy' and were not flattened.")
    print("Elsewhere the XOR is taken in windows around the own shapes and instances that differ, or over")
    print("the whole top in hierarchical mode when there are too many of them.")
    print()
    print("mask layers")
    for row in rows:
        if row["group"] != "label":
            print("  " + line(row))
    print("pins, texts and labels (not masks)")
    for row in rows:
        if row["group"] == "label":
            print("  " + line(row))
    print()

    # fill that a release adds on a base layer, named on the command line,
    # is reported; any other change of that layer still fails
    fill = [row for row in rows if row["group"] == "base" and changed(row) and row["key"] in fill_base
            and row["removed"] == 0 and row["texts"] == 0]
    base = [row for row in rows if row["group"] == "base" and changed(row) and row not in fill]
    upper = [row for row in rows if row["group"] == "upper" and changed(row)]
    aim = [row for row in rows if row["group"] == "aim" and changed(row)]
    labels = [row for row in rows if row["group"] == "label" and changed(row)]
    for row in base:
        print(f"FAIL base layer {row['name']} {row['key'][0]}/{row['key'][1]}: {changed(row)} changed")
        for place in row["places"]:
            print(f"  at {place} um")
    for row in fill:
        print(f"NOTE base layer {row['name']} {row['key'][0]}/{row['key'][1]}: {row['added']} added and none removed, "
              f"fill named by --fill-base")
    for row in upper:
        print(f"NOTE {row['name']} {row['key'][0]}/{row['key'][1]}: {changed(row)} changed above Metal4, needs an explanation")
        for place in row["places"]:
            print(f"  at {place} um")
    for row in labels:
        print(f"NOTE label {row['name']} {row['key'][0]}/{row['key'][1]}: {changed(row)} changed")
    print(f"time read {read_seconds:.1f} s, compare {compare_seconds:.1f} s, threads {THREADS}")

    listed = ", ".join(f"{row['name']} {changed(row)}" for row in fill + aim + upper) or "none"
    if base:
        print(f"FAIL mask changes: {len(base)} base layers changed; metal layers changed: {listed}")
        return 1
    print(f"PASS mask changes: metal layers changed: {listed}")
    return 0


def free_box(layout, top, index, size):
    outline = top.bbox()
    step = outline.width() // 16
    for row in range(1, 8):
        for column in range(1, 16):
            x = outline.left + column * step
            y = outline.bottom + row * (outline.height() // 8)
            box = db.Box(x, y, x + size, y + size)
            if db.Region(top.begin_shapes_rec_touching(index, box.enlarged(size, size))).is_empty():
                return box
    raise RuntimeError(f"no free place on {layout.get_info(index)}")


def seed(source, folder):
    os.makedirs(folder, exist_ok=True)
    for name, (number, datatype) in SEEDS:
        layout = load(source)
        top = layout.top_cell()
        index = layout.layer(number, datatype)
        box = free_box(layout, top, index, int(SEED_SIZE_UM / layout.dbu))
        top.shapes(index).insert(box)
        path = os.path.join(folder, f"{name}.gds")
        layout.write(path)
        print(f"{path}: one box {box} on {number}/{datatype} in {top.name}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="merged GDS of the earlier release")
    parser.add_argument("after", nargs="?", help="merged GDS of the later release")
    parser.add_argument("--seed", metavar="FOLDER",
                        help="write copies of before with one added shape each into FOLDER, and compare nothing")
    parser.add_argument("--every-layer", action="store_true",
                        help="flatten and XOR every layer, also those whose hierarchy matches")
    parser.add_argument("--fill-base", metavar="LAYER/DATATYPE", action="append", default=[],
                        help="a base layer's datatype on which added shapes are reported, not failed (fill)")
    arguments = parser.parse_args()
    if arguments.seed:
        try:
            return seed(arguments.before, arguments.seed)
        except RuntimeError as error:
            print(f"FAIL seeded copies: {error}")
            return 1
    if not arguments.after:
        parser.error("the after file is needed")
    try:
        fill_base = {tuple(int(part) for part in text.split("/")) for text in arguments.fill_base}
    except ValueError:
        parser.error("--fill-base takes LAYER/DATATYPE")
    return report((arguments.before, arguments.after), arguments.every_layer, fill_base)


if __name__ == "__main__":
    sys.exit(main())

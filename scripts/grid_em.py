import argparse
import json
import math
import os
import sys
import time

import odb

RAILS = ("VDD", "VSS")
HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")

# SG13G2 Process Specification, Maximum Current Densities (DC, 105 C):
# smallest width in um, width up to which the limit is flat, that flat
# limit in mA, and mA per um of width above it
WIRE_LIMITS = {
    "Metal1": (0.16, 0.36, 0.36, 1.0),
    "Metal2": (0.2, 0.3, 0.6, 2.0),
    "Metal3": (0.2, 0.3, 0.6, 2.0),
    "Metal4": (0.2, 0.3, 0.6, 2.0),
    "Metal5": (0.2, 0.3, 0.6, 2.0),
    "TopMetal1": (0.0, 0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 0.0, 16.0),
}
# mA per cut, not the technology LEF's DCCURRENTDENSITY of the cut layers,
# whose figures are per via although LEF reads them per square micron
CUT_LIMITS = {
    "Cont": 0.3,
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}

# A via's nodes sit at the array's centre or at its cuts, and the solver
# may move a node onto a kept node nearby (up to half its node pitch, which
# is at most 10 um, twice over), so a via resistor is taken by the nearest
# array of its cut layer within this reach.
VIA_REACH_UM = 10.0
BUCKET_UM = 10.0
# the run's power over the supply against the current out of the sources
SOURCE_TOLERANCE = 0.01


class CheckError(Exception):
    pass


def fail(text):
    name = next((sys.argv[index + 1] for index, word in enumerate(sys.argv[:-1]) if word == "--name"), None)
    print(f"FAIL grid em{' ' + name if name else ''}: {text}")
    sys.exit(1)


def wire_limit(layer, width_um):
    smallest, flat_width, flat_ma, per_um = WIRE_LIMITS[layer]
    if width_um < smallest - 1e-6 or width_um <= 0:
        raise CheckError(f"{layer} width {width_um:.3f} um is below the table's smallest width {smallest} um")
    if width_um <= flat_width + 1e-6:
        return flat_ma
    return per_um * width_um


class SpatialIndex:
    def __init__(self, step):
        self.step = step
        self.buckets = {}
        self.items = []

    def add(self, rect, item):
        index = len(self.items)
        self.items.append((rect, item))
        x0, y0, x1, y1 = rect
        for gx in range(x0 // self.step, x1 // self.step + 1):
            for gy in range(y0 // self.step, y1 // self.step + 1):
                self.buckets.setdefault((gx, gy), []).append(index)

    def near(self, x0, y0, x1, y1):
        found = set()
        for gx in range(x0 // self.step, x1 // self.step + 1):
            for gy in range(y0 // self.step, y1 // self.step + 1):
                found.update(self.buckets.get((gx, gy), ()))
        return [self.items[index] for index in sorted(found)]


def transformed(transform, x0, y0, x1, y1):
    # corners one by one, as the binding takes no Rect here
    corners = [odb.Point(x0, y0), odb.Point(x1, y1)]
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def via_boxes(via):
    # the cut and metal boxes of a block or technology via, about its origin
    return [(box.getTechLayer().getName(), box.getTechLayer().getType(),
             (box.xMin(), box.yMin(), box.xMax(), box.yMax())) for box in via.getBoxes()]


class Level:
    # one net's own shapes, via arrays and block pins, and its partitions' pins
    def __init__(self, block, net_name, partitions):
        self.block = block
        self.micron = block.getDbUnitsPerMicron()
        self.step = int(BUCKET_UM * self.micron)
        net = block.findNet(net_name)
        if net is None:
            raise CheckError(f"no net {net_name} in the layout")
        self.net = net
        self.shapes = {}
        self.excluded = {}
        self.arrays = {}
        self.array_list = []
        self.sources = []
        via_cache = {}

        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    name = via.getName()
                    if name not in via_cache:
                        via_cache[name] = (via_boxes(via), via)
                    boxes, via = via_cache[name]
                    x, y = box.getViaXY()
                    cuts = [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, kind, r in boxes if kind == "CUT"]
                    if not cuts or len({layer for layer, _ in cuts}) != 1:
                        raise CheckError(f"via {name} at {x / self.micron:.3f}, {y / self.micron:.3f} has no single cut layer")
                    cut_layer = cuts[0][0]
                    bound = (min(c[1][0] for c in cuts), min(c[1][1] for c in cuts),
                             max(c[1][2] for c in cuts), max(c[1][3] for c in cuts))
                    rows, columns = self.via_shape(via, cuts)
                    array = {"name": name, "layer": cut_layer, "x": x, "y": y, "bound": bound, "cuts": len(cuts),
                             "rows": rows, "columns": columns, "current": 0.0, "resistors": 0}
                    self.array_list.append(array)
                    self.arrays.setdefault(cut_layer, SpatialIndex(self.step)).add(bound, array)
                    for layer, kind, r in boxes:
                        if kind == "ROUTING":
                            self.add_shape(layer, (x + r[0], y + r[1], x + r[2], y + r[3]), "via", f"via {name}")
                    continue
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                self.add_shape(layer.getName(), rect, "wire", f"special wire {box.getWireShapeType()}")

        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.isPlaced():
                continue
            master = inst.getMaster()
            transform = inst.getTransform()
            own = master.getName() not in partitions
            label = f"pin {iterm.getMTerm().getName()} of {inst.getName()} ({master.getName()})"
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.isVia():
                        via = geometry.getTechVia() or geometry.getBlockVia()
                        x, y = geometry.getViaXY()
                        pieces = [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, kind, r in via_boxes(via)
                                  if kind == "ROUTING"]
                    else:
                        layer = geometry.getTechLayer()
                        if layer is None or layer.getType() != "ROUTING":
                            continue
                        pieces = [(layer.getName(), (geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()))]
                    for layer, r in pieces:
                        rect = transformed(transform, *r)
                        if own:
                            self.add_shape(layer, rect, "pin", label)
                        else:
                            self.excluded.setdefault(layer, SpatialIndex(self.step)).add(rect, label)

        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    self.add_shape(layer.getName(), rect, "pin", f"block pin {bterm.getName()}")
                    self.sources.append((layer.getName(), rect))
        if not self.sources:
            raise CheckError(f"{net_name} has no block pins, which are the run's sources")

        # the run feeds a net over its block pins on their highest layer
        levels = {layer: block.getTech().findLayer(layer).getRoutingLevel() for layer, _ in self.sources}
        top = max(levels.values())
        self.sources = [(layer, rect) for layer, rect in self.sources if levels[layer] == top]

    def via_shape(self, via, cuts):
        if via.hasParams():
            params = via.getViaParams()
            rows, columns = params.getNumCutRows(), params.getNumCutCols()
            if rows * columns == len(cuts):
                return rows, columns
        xs = {c[1][0] for c in cuts}
        ys = {c[1][1] for c in cuts}
        if len(xs) * len(ys) != len(cuts):
            return None, None
        return len(ys), len(xs)

    def add_shape(self, layer, rect, kind, label):
        self.shapes.setdefault(layer, SpatialIndex(self.step)).add(rect, (kind, label))


def read_currents(path, layers, micron):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    rows = []
    with open(path) as source:
        header = source.readline().rstrip("\n")
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7 or fields[0] not in layers or fields[3] not in layers:
                    raise ValueError
                x0, y0, x1, y1 = (round(float(fields[index]) * micron) for index in (1, 2, 4, 5))
                current = float(fields[6])
                if not math.isfinite(current) or current < 0:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number} is not understood: {line.strip()!r}")
            rows.append((fields[0], x0, y0, fields[3], x1, y1, current))
    if not rows:
        raise CheckError(f"{path} holds no resistors")
    return rows


def solver_resistors(path):
    # the solver's own count, so that a shortened current file fails
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as source:
        counts = [line.split(":", 1)[1].strip() for line in source if line.startswith("Number of resistors")]
    if len(counts) != 1 or not counts[0].isdigit():
        raise CheckError(f"{path} gives no single count of resistors")
    return int(counts[0])


def contains(rect, x0, y0, x1, y1):
    return rect[0] <= min(x0, x1) and max(x0, x1) <= rect[2] and rect[1] <= min(y0, y1) and max(y0, y1) <= rect[3]


def inside_span(rect, x0, y0, x1, y1):
    # the part of the segment inside the rectangle, as parameters 0 to 1
    low, high = 0.0, 1.0
    for start, delta, minimum, maximum in ((x0, x1 - x0, rect[0], rect[2]), (y0, y1 - y0, rect[1], rect[3])):
        if delta == 0:
            if start < minimum or start > maximum:
                return None
            continue
        first, second = (minimum - start) / delta, (maximum - start) / delta
        low, high = max(low, min(first, second)), min(high, max(first, second))
    return (low, high) if low <= high else None


def cross_width(rect, horizontal):
    return rect[3] - rect[1] if horizontal else rect[2] - rect[0]


def map_segment(level, layer, x0, y0, x1, y1):
    # width across the current of the shape that carries the segment, or
    # None where the segment lies on a partition's pins
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    bound = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    own = level.shapes.get(layer)
    own = own.near(*bound) if own else []
    excluded = level.excluded.get(layer)
    excluded = excluded.near(*bound) if excluded else []

    # the narrowest wire or pin that holds the whole segment, since at a
    # crossing the other wire runs across the current
    best = None
    for rect, (kind, label) in own:
        if kind != "via" and contains(rect, x0, y0, x1, y1):
            width = cross_width(rect, horizontal)
            if best is None or width < best[0]:
                best = (width, label)
    if best:
        return best[0], best[1], ""
    for rect, label in excluded:
        if contains(rect, x0, y0, x1, y1):
            return None, label, ""
    for rect, (kind, label) in own:
        if kind == "via" and contains(rect, x0, y0, x1, y1):
            width = cross_width(rect, horizontal)
            if best is None or width < best[0]:
                best = (width, label)
    if best:
        return best[0], best[1], ""

    # a segment across several shapes is judged on its narrowest own piece
    spans = []
    for rect, (kind, label) in own:
        span = inside_span(rect, x0, y0, x1, y1)
        if span:
            spans.append((span, 0 if kind != "via" else 2, cross_width(rect, horizontal), label))
    for rect, label in excluded:
        span = inside_span(rect, x0, y0, x1, y1)
        if span:
            spans.append((span, 1, None, label))
    cuts = sorted({0.0, 1.0} | {value for span, *_ in spans for value in span})
    narrowest = None
    partly_excluded = False
    for low, high in zip(cuts, cuts[1:]):
        if high - low < 1e-9:
            continue
        middle = (low + high) / 2
        holding = sorted((rank, width if width is not None else 0, label)
                         for (start, stop), rank, width, label in spans if start <= middle <= stop)
        if not holding:
            raise CheckError(f"{layer} segment {x0 / level.micron:.4f}, {y0 / level.micron:.4f} to "
                             f"{x1 / level.micron:.4f}, {y1 / level.micron:.4f} maps to no shape of the net")
        rank = holding[0][0]
        if rank == 1:
            partly_excluded = True
            continue
        width, label = min((width, label) for r, width, label in holding if r == rank)
        if narrowest is None or width < narrowest[0]:
            narrowest = (width, label)
    if narrowest is None:
        return None, "partition pins", ""
    return narrowest[0], narrowest[1], "partly" if partly_excluded else "pieces"


def chebyshev(bound, x, y):
    return max(bound[0] - x, x - bound[2], 0, bound[1] - y, y - bound[3], 0)


def map_via(level, cut_layer, low, high):
    grid = level.arrays.get(cut_layer)
    if grid is None:
        raise CheckError(f"a {cut_layer} resistor at {low[0] / level.micron:.4f}, {low[1] / level.micron:.4f} "
                         f"has no {cut_layer} via in the layout")
    reach = int(VIA_REACH_UM * level.micron)
    x0, y0 = min(low[0], high[0]) - reach, min(low[1], high[1]) - reach
    x1, y1 = max(low[0], high[0]) + reach, max(low[1], high[1]) + reach
    ranked = sorted((max(chebyshev(bound, *low), chebyshev(bound, *high)), index, array)
                    for index, (bound, array) in enumerate(grid.near(x0, y0, x1, y1)))
    ranked = [entry for entry in ranked if entry[0] <= reach]
    if not ranked:
        raise CheckError(f"{cut_layer} resistor {low[0] / level.micron:.4f}, {low[1] / level.micron:.4f} to "
                         f"{high[0] / level.micron:.4f}, {high[1] / level.micron:.4f} maps to no via array "
                         f"within {VIA_REACH_UM} um")
    ambiguous = len(ranked) > 1 and ranked[1][0] - ranked[0][0] < level.micron
    return ranked[0][2], ranked[0][0], ambiguous


def check_net(level, rows, factor, routing_order):
    micron = level.micron
    findings = []
    excluded = {"count": 0, "largest": 0.0, "place": None}
    kinds = {"pieces": 0, "partly": 0, "": 0}
    per_layer = {}
    models = {}
    ambiguous = 0
    farthest = 0

    for layer0, x0, y0, layer1, x1, y1, current in rows:
        current_ma = current * 1000 * factor
        if layer0 == layer1:
            if layer0 not in WIRE_LIMITS:
                raise CheckError(f"no current limit for {layer0}")
            per_layer[layer0] = per_layer.get(layer0, 0) + 1
            width, label, partial = map_segment(level, layer0, x0, y0, x1, y1)
            if width is None:
                excluded["count"] += 1
                if current_ma > excluded["largest"]:
                    excluded["largest"] = current_ma
                    excluded["place"] = ((x0 + x1) / 2 / micron, (y0 + y1) / 2 / micron, label)
                continue
            kinds[partial] += 1
            width_um = width / micron
            limit = wire_limit(layer0, width_um)
            findings.append({"layer": layer0, "use": current_ma / limit, "current": current_ma, "limit": limit,
                             "size": f"{width_um:.2f} um wide", "x": (x0 + x1) / 2 / micron,
                             "y": (y0 + y1) / 2 / micron, "shape": label})
            continue

        order0, order1 = routing_order.get(layer0), routing_order.get(layer1)
        if order0 is None or order1 is None or abs(order0 - order1) != 1:
            raise CheckError(f"resistor from {layer0} to {layer1} joins no adjacent layers")
        low, high = ((x0, y0), (x1, y1)) if order0 < order1 else ((x1, y1), (x0, y0))
        cut_layer = routing_order["cut", min(order0, order1)]
        array, distance, unsure = map_via(level, cut_layer, low, high)
        farthest = max(farthest, distance)
        ambiguous += unsure
        array["current"] += current_ma
        array["resistors"] += 1

    unused = {}
    for array in level.array_list:
        if not array["resistors"]:
            unused[array["name"]] = unused.get(array["name"], 0) + 1
            continue
        layer = array["layer"]
        if layer not in CUT_LIMITS:
            raise CheckError(f"no current limit for {layer}")
        per_cut = array["current"] / array["cuts"]
        limit = CUT_LIMITS[layer]
        shape = f"{array['rows']} x {array['columns']}" if array["rows"] else "irregular"
        finding = {"layer": layer, "use": per_cut / limit, "current": per_cut, "limit": limit,
                   "size": f"{array['cuts']} cuts ({shape}), {array['current']:.4f} mA in all",
                   "x": array["x"] / micron, "y": array["y"] / micron, "shape": f"via {array['name']}"}
        findings.append(finding)
        per_layer[layer] = per_layer.get(layer, 0) + array["resistors"]

        model = models.setdefault(array["name"], {"layer": layer, "shape": shape, "cuts": array["cuts"],
                                                  "counts": {}, "worst": None})
        model["counts"][array["resistors"]] = model["counts"].get(array["resistors"], 0) + 1
        if model["worst"] is None or finding["use"] > model["worst"]["use"]:
            model["worst"] = finding

    return {"findings": findings, "excluded": excluded, "pieces": kinds["pieces"], "partly": kinds["partly"],
            "per_layer": per_layer, "vias": models, "unused": unused, "ambiguous": ambiguous,
            "farthest": farthest / micron}


def source_currents(level, rows, factor, die):
    # current out of each source: every resistor from a node inside it, on
    # its layer, to a node outside every source
    grids = {}
    for index, (layer, rect) in enumerate(level.sources):
        grids.setdefault(layer, SpatialIndex(level.step)).add(rect, index)

    def holder(layer, x, y):
        grid = grids.get(layer)
        if grid is None:
            return None
        for rect, index in grid.near(x, y, x, y):
            if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                return index
        return None

    totals = [0.0] * len(level.sources)
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        first, second = holder(layer0, x0, y0), holder(layer1, x1, y1)
        if (first is None) == (second is None):
            continue
        totals[first if first is not None else second] += current * 1000 * factor
    taps = []
    for index, (layer, rect) in enumerate(level.sources):
        if rect[1] <= die[1] or rect[3] >= die[3]:
            width = rect[2] - rect[0]
        elif rect[0] <= die[0] or rect[2] >= die[2]:
            width = rect[3] - rect[1]
        else:
            width = min(rect[2] - rect[0], rect[3] - rect[1])
        taps.append((layer, rect, width, totals[index]))
    return taps


def routing_layers(tech):
    order = {}
    routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    for layer in routing:
        order[layer.getName()] = layer.getRoutingLevel()
    for layer in tech.getLayers():
        if layer.getType() == "CUT":
            below, above = layer.getLowerLayer(), layer.getUpperLayer()
            if below is not None and above is not None and below.getType() == "ROUTING":
                order["cut", below.getRoutingLevel()] = layer.getName()
    return order


def plant(block, level, rows, kind, order, die, path):
    # A copy of the layout with one fault on the net, for the failure demos:
    # the TopVia2 array nearest the largest tap cut to one via, or the own
    # TopMetal1 strap of the largest use narrowed to 0.2 um about its centre.
    micron = level.micron
    if kind == "via":
        taps = source_currents(level, rows, 1.0, die)
        layer, tap, _, current = max(taps, key=lambda entry: entry[3])
        cut_layer = order["cut", order["TopMetal1"]]
        arrays = [array for array in level.array_list if array["layer"] == cut_layer]
        if not arrays:
            raise CheckError(f"no {cut_layer} via on {level.net.getName()}")
        target = min(arrays, key=lambda array: (chebyshev(tap, array["x"], array["y"]), array["x"], array["y"]))
        for swire in level.net.getSWires():
            for box in swire.getWires():
                via = box.getBlockVia() if box.isVia() else None
                if via is None or tuple(box.getViaXY()) != (target["x"], target["y"]) or via.getName() != target["name"]:
                    continue
                params = via.getViaParams()
                params.setNumCutRows(1)
                params.setNumCutCols(1)
                single = odb.dbVia_create(block, f"{target['name']}_one_cut")
                single.setViaParams(params)
                odb.dbSBox_destroy(box)
                odb.dbSBox_create(swire, single, target["x"], target["y"], "STRIPE")
                odb.write_db(block.getDataBase(), path)
                print(f"planted: the {target['cuts']}-cut {target['name']} beside the tap at "
                      f"{(tap[0] + tap[2]) / 2 / micron:.3f}, {(tap[1] + tap[3]) / 2 / micron:.3f} "
                      f"({current:.3f} mA in the run) cut to one via")
                print(f"expect: {cut_layer} at {target['x'] / micron:.3f}, {target['y'] / micron:.3f}")
                return
        raise CheckError(f"the {target['name']} at {target['x']}, {target['y']} is no block via")

    result = check_net(level, rows, 1.0, order)
    straps = [finding for finding in result["findings"]
              if finding["layer"] == "TopMetal1" and finding["shape"].startswith("special wire")]
    if not straps:
        raise CheckError(f"no TopMetal1 special wire of {level.net.getName()} carries current")
    worst = max(straps, key=lambda finding: finding["use"])
    x, y = round(worst["x"] * micron), round(worst["y"] * micron)
    for swire in level.net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "TopMetal1":
                continue
            if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
                continue
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            layer, shape = box.getTechLayer(), box.getWireShapeType()
            half = round(0.1 * micron)
            odb.dbSBox_destroy(box)
            if rect[3] - rect[1] >= rect[2] - rect[0]:
                centre = (rect[0] + rect[2]) // 2
                odb.dbSBox_create(swire, layer, centre - half, rect[1], centre + half, rect[3], shape)
            else:
                centre = (rect[1] + rect[3]) // 2
                odb.dbSBox_create(swire, layer, rect[0], centre - half, rect[2], centre + half, shape)
            odb.write_db(block.getDataBase(), path)
            print(f"planted: the TopMetal1 strap {rect[0] / micron:.3f}, {rect[1] / micron:.3f} to "
                  f"{rect[2] / micron:.3f}, {rect[3] / micron:.3f} narrowed to 0.2 um about its centre")
            print(f"expect: TopMetal1 at {worst['x']:.3f}, {worst['y']:.3f}")
            return
    raise CheckError(f"no TopMetal1 special wire holds {worst['x']:.3f}, {worst['y']:.3f}")


def place(finding):
    return (f"{finding['layer']} at {finding['x']:.3f}, {finding['y']:.3f}: {finding['current']:.4f} mA "
            f"against {finding['limit']:.3f} mA, {finding['size']}, {finding['shape']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="the configuration")
    parser.add_argument("--odb", help="the layout that the solver read")
    parser.add_argument("--def", dest="def_file", help="the layout as DEF, with --lef")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--report", required=True, help="the sign-off run's report, for its power")
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    parser.add_argument("--factor", type=float, default=1.25, help="of the run's current")
    parser.add_argument("--margin", type=float, default=0.5, help="share of each limit allowed")
    parser.add_argument("--supply", type=float, default=1.2, help="the run's supply voltage")
    parser.add_argument("--largest", type=int, default=10)
    parser.add_argument("--plant", choices=("via", "strap"), help="write a faulty copy of the layout to --plant-out")
    parser.add_argument("--plant-out", help="the faulty copy, an .odb")
    args = parser.parse_args()
    started = time.time()
    partitions = set(args.partition or ["tse_stripe"])

    # the run
    if not os.path.isfile(args.report):
        raise CheckError(f"{args.report} is missing")
    with open(args.report) as source:
        power_mw = json.load(source).get("figures", {}).get("power_mw")
    if not power_mw or power_mw <= 0:
        raise CheckError(f"{args.report} gives no power_mw")
    for rail in RAILS:
        if not os.path.isfile(os.path.join(args.ir, f"{rail}.current.csv")):
            raise CheckError(f"{os.path.join(args.ir, rail + '.current.csv')} is missing")

    # layout
    if args.odb:
        if not os.path.isfile(args.odb):
            raise CheckError(f"{args.odb} is missing")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        chip = db.getChip()
        if chip is None:
            raise CheckError(f"{args.odb} holds no design")
        block = chip.getBlock()
        layout = args.odb
    elif args.def_file:
        import openroad
        for path in args.lef + [args.def_file]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        # both stay referenced, as the database goes with them
        loader = openroad.Tech()
        for lef in args.lef:
            loader.readLef(lef)
        design = openroad.Design(loader)
        design.readDef(args.def_file)
        block = design.getBlock()
        layout = args.def_file
    else:
        raise CheckError("give the layout as --odb, or as --def with --lef")
    tech = block.getTech()
    order = routing_layers(tech)
    layers = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    die_box = block.getDieArea()
    die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())

    if args.plant:
        if not args.plant_out:
            raise CheckError("--plant needs --plant-out")
        level = Level(block, "VDD", partitions)
        rows = read_currents(os.path.join(args.ir, "VDD.current.csv"), layers, level.micron)
        plant(block, level, rows, args.plant, order, die, args.plant_out)
        return

    copies = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in partitions]
    print(f"grid electromigration of {args.name} ({block.getName()})")
    print(f"layout {layout}; currents {args.ir}")
    print(f"current: the sign-off run's, at the virus workload's average power over the rate window "
          f"({power_mw:.2f} mW at {args.supply:.2f} V), times {args.factor:g}")
    print(f"limits: SG13G2 Process Specification, Maximum Current Densities (DC, 105 C); every shape and via is held "
          f"to {args.margin:.0%} of its limit, the project's margin for 125 C, not a kit figure")
    if copies:
        print(f"partitions {', '.join(sorted(copies))}: their pins are the partitions' own shapes and are judged in "
              f"their own runs; the current along them goes into the check of the drop between levels")

    misses = []
    for rail in RAILS:
        level = Level(block, rail, partitions)
        rows = read_currents(os.path.join(args.ir, f"{rail}.current.csv"), layers, level.micron)
        expected_rows = solver_resistors(os.path.join(args.ir, f"{rail}.log"))
        if len(rows) != expected_rows:
            raise CheckError(f"{rail}: the current file holds {len(rows)} resistors, the solver's log {expected_rows}")
        result = check_net(level, rows, args.factor, order)
        findings = result["findings"]
        if not findings:
            raise CheckError(f"{rail}: no segment or via was judged")
        print()
        print(f"{rail}: {len(rows)} resistors, as the solver's log counts")

        # vias
        for name, entry in sorted(result["vias"].items(), key=lambda item: (item[1]["layer"], item[0])):
            counts = entry["counts"]
            arrays = sum(counts.values())
            shape = entry["shape"]
            if entry["cuts"] == 1 and set(counts) == {1}:
                model = "one cut, one resistor"
            elif set(counts) == {1}:
                model = f"one resistor per array: its current is divided by {entry['cuts']} cuts"
            else:
                spread = f"{min(counts)} to {max(counts)}" if len(counts) > 1 else f"{min(counts)}"
                model = (f"{spread} resistors per array (cuts whose nodes the solver merged share one): "
                         f"the array's current is divided by {entry['cuts']} cuts")
            print(f"  {entry['layer']} {name} ({shape}, {entry['cuts']} cuts): {arrays} arrays, {model}")
            worst_via = entry["worst"]
            print(f"      largest {worst_via['current']:.4f} mA a cut ({worst_via['use']:.2%}), "
                  f"{worst_via['size']}, at {worst_via['x']:.3f}, {worst_via['y']:.3f}")
        for name, count in sorted(result["unused"].items()):
            print(f"  {name}: {count} arrays without a resistor in the solver's network")
        if result["ambiguous"]:
            print(f"  {result['ambiguous']} via resistors lie within 1 um as near another array as their own, the "
                  f"nearer; where the solver merged cuts of two arrays into one resistor, the nearer array takes it, "
                  f"so the worse of the two is never below their shared figure")
        print(f"  via resistors lie up to {result['farthest']:.3f} um from their array's cuts")
        if result["pieces"]:
            print(f"  {result['pieces']} segments run across several shapes and are judged on the narrowest")
        if result["partly"]:
            print(f"  {result['partly']} segments run partly on partition pins and are judged on their own part")
        excluded = result["excluded"]
        if copies:
            if excluded["place"]:
                x, y, label = excluded["place"]
                print(f"  {excluded['count']} segments on partition pins left out, largest {excluded['largest']:.4f} mA "
                      f"at {x:.3f}, {y:.3f} ({label})")
            else:
                print("  no segment on partition pins")

        # sources
        taps = source_currents(level, rows, args.factor, die)
        total = sum(current for *_, current in taps)
        expected = power_mw / args.supply * args.factor
        print(f"  sources: {len(taps)} block pins on {taps[0][0]} give {total:.3f} mA; the run's power gives {expected:.3f} mA")
        if abs(total - expected) > SOURCE_TOLERANCE * expected:
            raise CheckError(f"{rail}: the current file's {total:.3f} mA out of the sources is not the run's {expected:.3f} mA")
        if taps[0][0] == "TopMetal2":
            for layer, rect, width, current in sorted(taps, key=lambda tap: -tap[3]):
                width_um = width / level.micron
                limit = wire_limit(layer, width_um)
                finding = {"layer": f"{layer} tap", "use": current / limit, "current": current, "limit": limit,
                           "size": f"{width_um:.2f} um wide", "x": (rect[0] + rect[2]) / 2 / level.micron,
                           "y": (rect[1] + rect[3]) / 2 / level.micron, "shape": "supply tap, across its edge"}
                findings.append(finding)
                result["per_layer"][finding["layer"]] = len(taps)
                print(f"  tap {finding['x']:.3f}, {finding['y']:.3f}: {current:.3f} mA, {finding['use']:.1%} of "
                      f"{limit:.1f} mA ({width_um:.2f} um wide)")
        else:
            print("  the sources are the pins, held at the supply over their whole length")

        # worst per layer
        print("  worst use of the limit per layer:")
        worst = {}
        for finding in findings:
            if finding["layer"] not in worst or finding["use"] > worst[finding["layer"]]["use"]:
                worst[finding["layer"]] = finding
        rank = {name: index for index, name in enumerate(list(WIRE_LIMITS) + list(CUT_LIMITS))}
        for layer in sorted(worst, key=lambda name: (rank.get(name.split()[0], 99), name)):
            count = result["per_layer"].get(layer, 0)
            what = "taps" if layer.endswith(" tap") else "resistors"
            print(f"    {worst[layer]['use']:7.2%}  {place(worst[layer])}  ({count} {what})")
        unjudged = [layer for layer in list(WIRE_LIMITS) + list(CUT_LIMITS) if layer not in worst]
        if unjudged:
            print(f"    no resistor of the net on {', '.join(unjudged)}")
        print(f"  the {args.largest} largest uses of the limit:")
        for finding in sorted(findings, key=lambda item: -item["use"])[:args.largest]:
            print(f"    {finding['use']:7.2%}  {place(finding)}")
        over = [finding for finding in findings if finding["use"] > args.margin]
        for finding in sorted(over, key=lambda item: -item["use"]):
            misses.append(f"{rail} {finding['use']:.1%} of the limit, over {args.margin:.0%}: {place(finding)}")

    print()
    print(f"run time {time.time() - started:.1f} s")
    if misses:
        for miss in misses[:50]:
            print(f"FAIL grid em {args.name}: {miss}")
        if len(misses) > 50:
            print(f"FAIL grid em {args.name}: {len(misses) - 50} more")
        sys.exit(1)
    print(f"PASS grid em {args.name}: every VDD and VSS shape and via within {args.margin:.0%} of its limit")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except CheckError as error:
        fail(str(error))
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")

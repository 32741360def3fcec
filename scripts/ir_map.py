#!/usr/bin/env python3
"""Maps of a level's static IR drop from sign-off's pin voltages, with the level's outline, macros and supply pins."""

import argparse
import csv
import json
import math
import pathlib
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

# The view's bitmap font has a fixed size in pixels, whatever the zoom. These
# are its cell at the oversampling and resolution used in render(), and they
# size the white boxes behind labels.
CHAR_PX = 11.5
TEXT_PX = 18
LINE_PX = 22
OVERSAMPLING = 2
RESOLUTION = 0.35

COLOUR_STEPS = 64
COLOUR_STOPS = [
    (0.00, (48, 18, 59)), (0.15, (67, 112, 231)), (0.30, (34, 196, 227)), (0.45, (50, 241, 151)),
    (0.60, (165, 252, 60)), (0.72, (238, 206, 47)), (0.85, (250, 125, 32)), (1.00, (180, 18, 8)),
]

ORIENT_SWAPS = {"E", "W", "FE", "FW"}


def fail(message):
    sys.exit(f"FAIL ir map: {message}")


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
            return (red << 16) | (green << 8) | blue


# lef and def

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def(path, macros):
    layout = {"die": None, "blocks": [], "pins": {}, "spacers": set(), "cells": {}, "unknown": set()}
    units = 1000.0
    section = None
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(statement, units, macros, layout)
            else:
                read_pin(statement, units, layout)
            statement = []
    if layout["die"] is None:
        fail(f"no DIEAREA in {path}")
    if layout["unknown"]:
        fail(f"no LEF gives the cells {', '.join(sorted(layout['unknown'])[:5])} of {path}")
    return layout


def read_component(words, units, macros, layout):
    name, cell = words[1], words[2]
    if cell not in macros or macros[cell]["size"] is None:
        layout["unknown"].add(cell)
        return
    kind = macros[cell]["class"]
    if kind == "CORE SPACER":
        layout["spacers"].add(name)
    for keyword in ("FIXED", "PLACED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
            orient = words[at + 5]
            break
    else:
        if kind == "BLOCK":
            fail(f"macro {name} is not placed")
        return
    width, height = macros[cell]["size"]
    if orient in ORIENT_SWAPS:
        width, height = height, width
    if kind == "BLOCK":
        layout["blocks"].append({"name": name, "cell": cell, "box": (x, y, x + width, y + height)})
    else:
        layout["cells"][name] = (x, y, x + width, y + height)


def read_pin(words, units, layout):
    if "USE" not in words:
        return
    use = words[words.index("USE") + 1]
    if use not in ("POWER", "GROUND"):
        return
    net = words[words.index("NET") + 1] if "NET" in words else words[1]
    entry = layout["pins"].setdefault(net, {"use": use, "shapes": []})
    pending = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            numbers = []
            index += 2
            while len(numbers) < 4 and index < len(words):
                if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 1
                elif re.fullmatch(r"-?\d+(\.\d+)?", words[index]):
                    numbers.append(float(words[index]) / units)
                elif words[index] not in ("(", ")"):
                    break
                index += 1
            pending.append((layer, numbers))
            continue
        if word in ("FIXED", "PLACED", "COVER"):
            x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
            orient = words[index + 5]
            for layer, (x1, y1, x2, y2) in pending:
                ax, ay = orient_point(x1, y1, orient)
                bx, by = orient_point(x2, y2, orient)
                entry["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
            pending = []
            index += 6
            continue
        index += 1


# sign-off's ir outputs

def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        expected = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not expected <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(expected)}")
        for number, row in enumerate(reader, start=2):
            try:
                values = [float(row[column]) for column in ("X location", "Y location", "Voltage")]
            except (TypeError, ValueError):
                values = []
            if len(values) != 3 or not all(map(math.isfinite, values)):
                fail(f"{path}:{number}: unreadable row {row}")
            xs.append(values[0])
            ys.append(values[1])
            volts.append(values[2])
            names.append(row["Instance"])
    if not names:
        fail(f"no pin voltages in {path}")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_log(path):
    figures = {}
    if not path.exists():
        return figures
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"\s*(Supply voltage|Worstcase IR drop)\s*:\s*([-+0-9.eE]+)\s*V", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


# scale

def nice_ceiling(value):
    if value <= 0:
        return 1.0
    exponent = math.floor(math.log10(value)) - 1
    step = 10 ** exponent
    return round(math.ceil(value / step - 1e-9) * step, max(0, -exponent))


def tick_values(low, high):
    span = high - low
    raw = span / 6
    magnitude = 10 ** math.floor(math.log10(raw))
    step = next(multiple * magnitude for multiple in (1, 2, 2.5, 5, 10) if multiple * magnitude >= raw)
    first = math.ceil(low / step - 1e-9) * step
    values = []
    value = first
    while value <= high + step * 1e-6:
        values.append(round(value, 10))
        value += step
    return values, step


def tick_text(value, step):
    decimals = max(0, -math.floor(math.log10(step) + 1e-9)) + (1 if step / 10 ** math.floor(math.log10(step)) == 2.5 else 0)
    return f"{value:.{decimals}f}"


def parse_range(text):
    parts = text.split(":")
    try:
        if len(parts) == 1:
            return 0.0, float(parts[0])
        return float(parts[0]), float(parts[1])
    except ValueError:
        fail(f"--range-mv takes HIGH or LOW:HIGH in mV, not {text}")


# drawing

class Drawing:
    def __init__(self, pixel_um):
        self.pixel_um = pixel_um
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("map")
        self.styles = []
        self.taken = []

    def layer(self, fill, frame=None, width=1, dither=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, width, dither))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def text_box(self, string, x, y, halign, valign):
        width = len(string) * CHAR_PX * self.pixel_um
        height = TEXT_PX * self.pixel_um
        left = {"left": x, "center": x - width / 2, "right": x - width}[halign]
        bottom = {"bottom": y, "center": y - height / 2, "top": y - height}[valign]
        pad = 3 * self.pixel_um
        return db.DBox(left - pad, bottom - pad, left + width + pad, bottom + height + pad)

    def text(self, layer, string, x, y, halign="left", valign="bottom", background=None):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[halign]
        text.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter, "top": db.VAlign.VAlignTop}[valign]
        self.cell.shapes(layer).insert(text)
        outline = self.text_box(string, x, y, halign, valign)
        self.taken.append(outline)
        if background is not None:
            self.cell.shapes(background).insert(outline)

    def free(self, outline, inside):
        spaced = outline.enlarged(2 * self.pixel_um, 2 * self.pixel_um)
        return inside.contains(outline.p1) and inside.contains(outline.p2) and not any(spaced.overlaps(other) for other in self.taken)

    def ring(self, layer, x, y, radius, width):
        outer = db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 48)
        inner = db.DPolygon.ellipse(db.DBox(x - radius + width, y - radius + width, x + radius - width, y + radius - width), 48)
        ring = db.Region(outer.to_itype(self.layout.dbu)) - db.Region(inner.to_itype(self.layout.dbu))
        self.cell.shapes(layer).insert(ring)

    def render(self, path, window, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, line_width, dither in self.styles:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = line_width
            properties.dither_pattern = dither
            view.insert_layer(view.end_layers(), properties)
        view.save_image_with_options(str(path), width, height, 0, OVERSAMPLING, RESOLUTION, window, False)


SOLID, HOLLOW, DOTTED, HATCH = 0, 1, 3, 7
BLACK, WHITE, GREY_EMPTY, GREY_MACRO, DARK = 0x000000, 0xFFFFFF, 0xD9D9D9, 0x8C8C8C, 0x303030


def tap_names(shapes, die):
    left, bottom, right, top = die
    by_edge = {}
    for layer, box in shapes:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"W": x - left, "E": right - x, "S": y - bottom, "N": top - y}
        edge = min(distances, key=distances.get)
        by_edge.setdefault(edge, []).append((layer, box, x, y))
    named = []
    for edge in "NESW":
        along = (lambda item: item[2]) if edge in "NS" else (lambda item: item[3])
        for number, (layer, box, x, y) in enumerate(sorted(by_edge.get(edge, []), key=along), start=1):
            named.append({"name": f"{edge}{number}", "edge": edge, "layer": layer, "box": box, "x": x, "y": y,
                          "label": f"{edge}{number} ({x:.0f}, {y:.0f})"})
    return named


def square_grid(data, layout, square):
    left_die, bottom_die, right_die, top_die = layout["die"]
    columns = int(math.ceil((right_die - left_die) / square))
    rows = int(math.ceil((top_die - bottom_die) / square))
    block_names = {block["name"] for block in layout["blocks"]}

    # Squares take the worst drop of the cells that they touch. Each cell
    # covers its whole footprint, because a pin's point alone leaves squares
    # of wide cells empty and stripes the map where rows and squares beat.
    names, xs, ys, drops = data["names"], data["x"], data["y"], data["drop"]
    footprints = numpy.array([layout["cells"].get(name, (x, y, x, y)) for name, x, y in zip(names, xs, ys)])
    cells = numpy.array([name not in block_names for name in names])
    first_column, first_row, last_column, last_row = (
        numpy.clip(((footprints[cells, index] - origin) / square + nudge).astype(int), 0, limit - 1)
        for index, origin, nudge, limit in ((0, left_die, 0, columns), (1, bottom_die, 0, rows),
                                            (2, left_die, -1e-6, columns), (3, bottom_die, -1e-6, rows)))
    worst_grid = numpy.full((rows, columns), -numpy.inf)
    cell_drops = drops[cells]
    for row_step in range(int((last_row - first_row).max()) + 1):
        for column_step in range(int((last_column - first_column).max()) + 1):
            inside = (first_row + row_step <= last_row) & (first_column + column_step <= last_column)
            numpy.maximum.at(worst_grid, (first_row[inside] + row_step, first_column[inside] + column_step), cell_drops[inside])
    return worst_grid


def draw(arguments, data, layout, scale, out_path):
    rail = data["rail"]
    left_die, bottom_die, right_die, top_die = layout["die"]
    die_width, die_height = right_die - left_die, top_die - bottom_die
    pins = layout["pins"][rail]["shapes"]
    straps = sorted((shape for shape in pins if shape[1][3] - shape[1][1] > die_height / 2), key=lambda shape: shape[1][0])
    taps = [] if straps else tap_names(pins, layout["die"])
    low, high = scale["low"], scale["high"]

    # image frame, in pixels first
    width_px = arguments.width or (1600 if die_width >= die_height else 1000)
    east_labels = [tap["label"] for tap in taps if tap["edge"] == "E"]
    margin_left = 40
    margin_right = max([40] + [int(len(label) * CHAR_PX) + 24 for label in east_labels])
    strap_ticks = 14 if straps else 0
    north_labels = LINE_PX + 8 if any(tap["edge"] == "N" for tap in taps) else 0
    worst = data["worst"]
    supply = data["supply"]
    rise = "rise above 0 V" if data["use"] == "GROUND" else f"drop from {supply:.2f} V"
    square = arguments.square_um or max(die_width, die_height) / 400
    phrases = [
        f"{arguments.level}  {rail}  static IR {rise},", f"run {arguments.run} ({arguments.label})", "",
        f"worst {worst['drop'] * 1000:.3f} mV ({worst['drop'] / supply * 100:.3f}%)",
        f"at ({worst['x']:.1f}, {worst['y']:.1f}) um,", f"nearest cell {worst['instance']}", "",
        f"median {data['median'] * 1000:.3f} mV", f"over {data['cells']:,} cell pins without fill and decap;",
        f"each {square:.1f} um square shows the worst cell in it",
    ]
    title = [""]
    for phrase in phrases:
        if not phrase:
            title.append("")
        elif not title[-1]:
            title[-1] = phrase
        elif (len(title[-1]) + 1 + len(phrase)) * CHAR_PX < width_px - 16:
            title[-1] += " " + phrase
        else:
            title.append(phrase)
    worst_band = LINE_PX + 8
    margin_top = 8 + len(title) * LINE_PX + 10 + north_labels + strap_ticks
    margin_bottom = strap_ticks + worst_band + LINE_PX + 4 + 20 + 4 + LINE_PX + 10 + 3 * LINE_PX + 8
    px = die_width / (width_px - margin_left - margin_right)
    height_px = round(margin_top + die_height / px + margin_bottom)
    window_top = top_die + margin_top * px
    window = db.DBox(left_die - margin_left * px, window_top - height_px * px, right_die + margin_right * px, window_top)
    drawing = Drawing(px)
    label_area = db.DBox(left_die, bottom_die - (strap_ticks + worst_band) * px, right_die, top_die)

    # layers, in drawing order
    node_drops = data["nodes"]
    partitions = [block for block in layout["blocks"] if not block["cell"].startswith("RM_IHPSG13")]
    srams = [block for block in layout["blocks"] if block["cell"].startswith("RM_IHPSG13")]
    layers = {"die": drawing.layer(GREY_EMPTY, BLACK, 0)}
    layers["heat"] = [drawing.layer(colour((step + 0.5) / COLOUR_STEPS), None, 0) for step in range(COLOUR_STEPS)]
    layers["strap"] = drawing.layer(DARK, DARK, 0, DOTTED)
    layers["strap_tick"] = drawing.layer(DARK, DARK, 0, SOLID)
    for block in partitions:
        drop = node_drops.get(block["name"])
        fill = colour((drop - low) / (high - low)) if drop is not None else GREY_MACRO
        layers[block["name"]] = drawing.layer(fill, DARK, 2, HATCH)
    layers["macro"] = drawing.layer(GREY_MACRO, DARK, 2, HATCH)
    layers["outline"] = drawing.layer(BLACK, BLACK, 2, HOLLOW)
    layers["tap"] = drawing.layer(0xFF00FF, BLACK, 1, SOLID)
    layers["halo"] = drawing.layer(WHITE, WHITE, 0, SOLID)
    layers["mark"] = drawing.layer(BLACK, BLACK, 0, SOLID)
    layers["label_box"] = drawing.layer(WHITE, 0x606060, 1, SOLID)
    layers["label"] = drawing.layer(BLACK, BLACK, 0, SOLID)

    drawing.box(layers["die"], left_die, bottom_die, right_die, top_die)

    worst_grid = square_grid(data, layout, square)
    rows, columns = worst_grid.shape
    filled = numpy.isfinite(worst_grid)
    steps = numpy.full(worst_grid.shape, -1)
    steps[filled] = numpy.clip(((worst_grid[filled] - low) / (high - low) * COLOUR_STEPS).astype(int), 0, COLOUR_STEPS - 1)
    for line in range(rows):
        start = 0
        for index in range(1, columns + 1):
            if index < columns and steps[line, index] == steps[line, start]:
                continue
            if steps[line, start] >= 0:
                drawing.box(layers["heat"][steps[line, start]], left_die + start * square, bottom_die + line * square,
                            min(right_die, left_die + index * square), min(top_die, bottom_die + (line + 1) * square))
            start = index

    # the rail's pin straps, with ticks outside the die
    for layer_name, (x1, y1, x2, y2) in straps:
        half = max(0.0, 0.6 * px - (x2 - x1) / 2)
        drawing.box(layers["strap"], x1 - half, y1, x2 + half, y2)
        drawing.box(layers["strap_tick"], x1 - half, top_die + 2 * px, x2 + half, top_die + 12 * px)
        drawing.box(layers["strap_tick"], x1 - half, bottom_die - 12 * px, x2 + half, bottom_die - 2 * px)

    # macros and partitions
    for block in layout["blocks"]:
        drawing.box(layers.get(block["name"], layers["macro"]), *block["box"])
    drawing.box(layers["outline"], left_die, bottom_die, right_die, top_die)
    for block in layout["blocks"]:
        x1, y1, x2, y2 = block["box"]
        drop = node_drops.get(block["name"])
        drop_text = f"{drop * 1000:.3g} mV" if drop is not None else "no pin node"
        short = re.sub(r"\.u_macro$", "", block["name"])
        if block in partitions:
            lines = [f"{short} ({block['cell']})", f"pin node {drop_text}"]
        else:
            lines = [short, f"pin node {drop_text}"]
        if max(len(line) for line in lines) * CHAR_PX * px > (x2 - x1) - 8 * px:
            lines = short.split(".") + [drop_text]
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        centred = centre_y + (len(lines) - 1) / 2 * LINE_PX * px
        block_area = db.DBox(x1 - 20 * px, y1, x2 + 20 * px, y2)
        first = centred
        for shift in (0, -1, 1, -2, 2, -3, 3):
            top_line = centred + shift * (len(lines) + 0.5) * LINE_PX * px
            outlines = [drawing.text_box(line, centre_x, top_line - number * LINE_PX * px, "center", "center")
                        for number, line in enumerate(lines)]
            if all(drawing.free(outline, block_area) for outline in outlines):
                first = top_line
                break
        for number, line in enumerate(lines):
            drawing.text(layers["label"], line, centre_x, first - number * LINE_PX * px, "center", "center", layers["label_box"])

    # supply taps, each with its name and centre
    for tap in taps:
        x1, y1, x2, y2 = tap["box"]
        grow_x, grow_y = max(0.0, 7 * px - (x2 - x1) / 2), max(0.0, 5 * px - (y2 - y1) / 2)
        drawing.box(layers["tap"], x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y)
        if tap["edge"] == "N":
            drawing.box(layers["mark"], tap["x"] - px, y2 + grow_y, tap["x"] + px, top_die + 10 * px)
            drawing.text(layers["label"], tap["label"], tap["x"], top_die + 12 * px, "center", "bottom", layers["label_box"])
        elif tap["edge"] == "E":
            drawing.box(layers["mark"], x2 + grow_x, tap["y"] - px, right_die + 10 * px, tap["y"] + px)
            drawing.text(layers["label"], tap["label"], right_die + 12 * px, tap["y"], "left", "center", layers["label_box"])
        elif tap["edge"] == "S":
            drawing.text(layers["label"], tap["label"], tap["x"], bottom_die - 10 * px, "center", "top", layers["label_box"])
        else:
            drawing.text(layers["label"], tap["label"], left_die + 10 * px, tap["y"], "left", "center", layers["label_box"])

    # worst point, labelled where the label hides no other label
    drawing.ring(layers["halo"], worst["x"], worst["y"], 13 * px, 6 * px)
    drawing.ring(layers["mark"], worst["x"], worst["y"], 11 * px, 2.5 * px)
    worst_label = f"worst {worst['drop'] * 1000:.3g} mV"
    offset = 18 * px
    candidates = [(dx, dy, halign, valign) for dy, valign in ((0, "center"), (offset, "bottom"), (-offset, "top"))
                  for dx, halign in ((offset, "left"), (-offset, "right"))]
    candidates += [(0, offset, "center", "bottom"), (0, -offset, "center", "top")]
    candidates += [(0, distance * px, "center", "bottom") for distance in range(40, 400, 20)]
    candidates += [(0, -distance * px, "center", "top") for distance in range(40, 400, 20)]
    for dx, dy, halign, valign in candidates:
        outline = drawing.text_box(worst_label, worst["x"] + dx, worst["y"] + dy, halign, valign)
        if drawing.free(outline, label_area):
            break
    else:
        dx, dy, halign, valign = candidates[0]
    if abs(dy) > offset:
        leader_end = outline.bottom if dy > 0 else outline.top
        drawing.box(layers["mark"], worst["x"] - 0.75 * px, min(worst["y"], leader_end), worst["x"] + 0.75 * px, max(worst["y"], leader_end))
    drawing.text(layers["label"], worst_label, worst["x"] + dx, worst["y"] + dy, halign, valign, layers["label_box"])

    # title
    title_x = left_die - (margin_left - 8) * px
    title_top = window_top - 8 * px
    for number, line in enumerate(title):
        drawing.text(layers["label"], line, title_x, title_top - number * LINE_PX * px, "left", "top")

    # colour scale
    caption_y = bottom_die - (strap_ticks + worst_band + 4) * px
    caption = f"colour scale: {'rise' if data['use'] == 'GROUND' else 'drop'} in mV, {low * 1000:g} to {high * 1000:g} mV, {scale['source']}"
    if worst["drop"] > high:
        caption += ", worst above the top colour"
    drawing.text(layers["label"], caption, left_die, caption_y, "left", "top")
    bar_top = caption_y - (LINE_PX + 4) * px
    bar_bottom = bar_top - 20 * px
    bar_left = left_die
    bar_right = left_die + min(die_width, 900 * px)
    for step in range(COLOUR_STEPS):
        drawing.box(layers["heat"][step], bar_left + (bar_right - bar_left) * step / COLOUR_STEPS, bar_bottom,
                    bar_left + (bar_right - bar_left) * (step + 1) / COLOUR_STEPS, bar_top)
    drawing.box(layers["outline"], bar_left, bar_bottom, bar_right, bar_top)
    values, step = tick_values(low * 1000, high * 1000)
    for value in values:
        x = bar_left + (bar_right - bar_left) * (value / 1000 - low) / (high - low)
        drawing.box(layers["mark"], x - 0.5 * px, bar_bottom - 5 * px, x + 0.5 * px, bar_bottom)
        drawing.text(layers["label"], tick_text(value, step), x, bar_bottom - 6 * px, "center", "top")

    # legend
    entries = []
    if taps:
        entries.append((layers["tap"], f"{rail} tap on {taps[0]['layer']}, named by edge, centre in um"))
    if straps:
        centres = [(box[0] + box[2]) / 2 for layer_name, box in straps]
        pitch = (centres[-1] - centres[0]) / max(1, len(straps) - 1)
        strap_width = straps[0][1][2] - straps[0][1][0]
        entries.append((layers["strap_tick"], f"{len(straps)} {rail} pin straps on {straps[0][0]}, "
                                              f"{strap_width:g} um wide at {pitch:g} um pitch, x {centres[0]:g} to {centres[-1]:g}"))
    if srams:
        entries.append((layers["macro"], "SRAM, with the drop at its pin node"))
    if partitions:
        entries.append((layers[partitions[0]["name"]], "partition, coloured by the drop at its pin node"))
    entries.append((layers["die"], "no cell pins"))
    x = left_die
    y = bar_bottom - (6 + LINE_PX + 10) * px - TEXT_PX / 2 * px
    for layer, text in entries:
        text_width = len(text) * CHAR_PX * px
        if x > left_die and x + 24 * px + text_width > window.right - 8 * px:
            x = left_die
            y -= LINE_PX * px
        drawing.box(layer, x, y - 7 * px, x + 18 * px, y + 7 * px)
        drawing.text(layers["label"], text, x + 24 * px, y, "left", "center")
        x += 24 * px + text_width + 30 * px

    drawing.text(layers["label"], "scripts/ir_map.py", window.right - 8 * px, window.bottom + 6 * px, "right", "bottom")

    drawing.render(out_path, window, width_px, height_px)
    return width_px, height_px


def measure(voltages, layout, supply):
    rail = voltages.name.split(".")[0]
    use = layout["pins"][rail]["use"]
    names, xs, ys, volts = read_voltages(voltages)
    drops = volts if use == "GROUND" else supply - volts
    blocks = {block["name"] for block in layout["blocks"]}
    missing = sum(name not in layout["cells"] and name not in blocks for name in names)
    if missing > len(names) / 100:
        fail(f"{missing} of {len(names)} instances in {voltages} are not in the DEF; is it the layout of that run?")

    # Fill and decap cells tie the rows to the grid but draw no current, so
    # the worst point names the nearest other cell and the median leaves them out.
    drawing_current = numpy.array([name not in layout["spacers"] and name not in blocks for name in names])
    if not drawing_current.any():
        fail(f"{voltages} has no pins of cells other than fill, decap and macros")
    worst_index = int(numpy.argmax(drops))
    distance = numpy.hypot(xs - xs[worst_index], ys - ys[worst_index])
    distance[~drawing_current] = numpy.inf
    nearest = int(numpy.argmin(distance))
    worst = {"x": xs[worst_index], "y": ys[worst_index], "drop": drops[worst_index], "instance": names[nearest]}

    # the log rounds to three digits
    log_drop = read_log(voltages.with_name(f"{rail}.log")).get("Worstcase IR drop")
    if log_drop is not None:
        unit = 10 ** (math.floor(math.log10(log_drop)) - 2) if log_drop > 0 else 1e-6
        if abs(worst["drop"] - log_drop) > unit:
            fail(f"worst drop {worst['drop'] * 1000:.4f} mV in {voltages} differs from {log_drop * 1000:.4g} mV in its log")

    nodes = {}
    for name, drop in zip(names, drops):
        if name in blocks:
            nodes[name] = max(nodes.get(name, -math.inf), drop)
    return {"rail": rail, "names": names, "x": xs, "y": ys, "drop": drops, "worst": worst, "supply": supply, "use": use,
            "median": float(numpy.median(drops[drawing_current])), "cells": int(drawing_current.sum()),
            "nodes": nodes, "log_drop": log_drop}


def colour_scale(arguments, saved, data):
    if arguments.range_mv:
        low, high = parse_range(arguments.range_mv)
        source = "set by --range-mv"
    elif saved is not None:
        level = arguments.scale_level or arguments.level
        entry = saved.get(level, {}).get(data["rail"])
        if entry is None:
            fail(f"{arguments.scale_file} has no scale for {level} {data['rail']}")
        low, high = entry["low_mv"], entry["high_mv"]
        source = f"shared with the {entry['label']} run {entry['run']}" + (f" of {level}" if level != arguments.level else "")
    else:
        low, high = 0.0, nice_ceiling(data["worst"]["drop"] * 1000)
        source = "this run's own range"
    if high <= low:
        fail(f"empty colour scale, {low} to {high} mV")
    return {"low": low / 1000, "high": high / 1000, "source": source}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", type=pathlib.Path, nargs="+", help="RAIL.voltage.csv of sign-off's ir check, one a rail")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True, help="the level's final DEF")
    parser.add_argument("--lef", type=pathlib.Path, action="append", default=[], help="LEF of cells and macros, repeated")
    parser.add_argument("--run", required=True, help="name of the sign-off run, shown in the title")
    parser.add_argument("--label", required=True, help="before, after or similar; ends the file names")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of LEVEL_RAIL_LABEL.png and LEVEL_LABEL.txt")
    parser.add_argument("--supply", type=float, help="supply in volts; default the one in sign-off's logs")
    parser.add_argument("--range-mv", help="colour scale as HIGH or LOW:HIGH in mV; default 0 to the worst, rounded up")
    parser.add_argument("--scale-file", type=pathlib.Path, help="JSON of each level's and rail's scale, from --save-scale")
    parser.add_argument("--save-scale", type=pathlib.Path, help="JSON to keep the scales used here")
    parser.add_argument("--scale-level", help="level whose scales in --scale-file to draw on; default --level")
    parser.add_argument("--square-um", type=float, help="side of the squares; default the die's longer side / 400")
    parser.add_argument("--width", type=int, help="image width in pixels; default 1600 for a wide die, 1000 for a tall one")
    arguments = parser.parse_args()

    if arguments.range_mv and arguments.scale_file:
        fail("give --range-mv or --scale-file, not both")
    if arguments.scale_level and not arguments.scale_file:
        fail("--scale-level needs --scale-file")
    for path in [arguments.def_path, *arguments.lef, *arguments.voltages] + ([arguments.scale_file] if arguments.scale_file else []):
        if not path.is_file():
            fail(f"{path} is missing")
    saved = json.loads(arguments.scale_file.read_text()) if arguments.scale_file else None
    layout = read_def(arguments.def_path, read_lef_macros(arguments.lef))
    arguments.out.mkdir(parents=True, exist_ok=True)

    table = [
        f"Static IR drop of {arguments.level}, run {arguments.run} ({arguments.label}), written by scripts/ir_map.py",
        "",
        f"{'rail':<5} {'worst mV':>9} {'worst %':>8} {'place (um)':>20}  {'nearest cell':<32} {'median mV':>9} "
        f"{'sign-off mV':>11} {'scale mV':>12}",
    ]
    nodes = []
    scales = {}
    for voltages in arguments.voltages:
        rail = voltages.name.split(".")[0]
        if rail not in layout["pins"]:
            fail(f"{arguments.def_path} has no supply pin of {rail}")
        supply = arguments.supply
        if supply is None:
            supply = max((read_log(path).get("Supply voltage", 0.0) for path in voltages.parent.glob("*.log")), default=0.0)
            if supply <= 0:
                fail(f"no supply voltage in the logs beside {voltages}; give --supply")
        data = measure(voltages, layout, supply)
        scale = colour_scale(arguments, saved, data)
        scales[rail] = {"low_mv": round(scale["low"] * 1000, 6), "high_mv": round(scale["high"] * 1000, 6),
                        "run": arguments.run, "label": arguments.label}

        png = arguments.out / f"{arguments.level}_{rail}_{arguments.label}.png"
        width, height = draw(arguments, data, layout, scale, png)
        print(f"{png}: {width} x {height} px")

        worst = data["worst"]
        place = f"({worst['x']:.2f}, {worst['y']:.2f})"
        log_drop = f"{data['log_drop'] * 1000:.3g}" if data["log_drop"] is not None else "no log"
        scale_text = f"{scale['low'] * 1000:g} to {scale['high'] * 1000:g}"
        table.append(f"{rail:<5} {worst['drop'] * 1000:>9.3f} {worst['drop'] / supply * 100:>8.3f} {place:>20}  "
                     f"{worst['instance']:<32} {data['median'] * 1000:>9.3f} {log_drop:>11} {scale_text:>12}")
        for block in layout["blocks"]:
            if block["name"] in data["nodes"]:
                nodes.append(f"{rail:<5} {block['name']:<32} {block['cell']:<34} {data['nodes'][block['name']] * 1000:>9.3f}")

    if nodes:
        table += ["", f"{'rail':<5} {'block pin node':<32} {'cell':<34} {'drop mV':>9}"] + nodes
    text = "\n".join(table) + "\n"
    (arguments.out / f"{arguments.level}_{arguments.label}.txt").write_text(text)
    print(text, end="")

    if arguments.save_scale:
        merged = json.loads(arguments.save_scale.read_text()) if arguments.save_scale.is_file() else {}
        merged["generator"] = "scripts/ir_map.py through make ir-maps: the colour scale of each level and rail"
        merged.setdefault(arguments.level, {}).update(scales)
        arguments.save_scale.write_text(json.dumps(merged, indent=2, sort_keys=True) + "\n")


if __name__ == "__main__":
    main()

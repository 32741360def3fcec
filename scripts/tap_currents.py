#!/usr/bin/env python3
"""Current through each supply tap of a level, from sign-off's static IR output.

A tap's current is the sum over the grid's resistors (segments and vias) that
join a node inside the tap shape, on its layer, to a node outside it. Each
rail's taps must add up to the solver's total power over the supply voltage.
"""

import argparse
import csv
import math
import os
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# coordinates in the current file have four decimals
SNAP_UM = 0.0005

# cell of the spatial index of the taps
BUCKET_UM = 50.0

# the solver's log gives power to three significant digits
SUM_TOLERANCE = 0.01

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def fail(text):
    print(f"FAIL tap currents: {text}", file=sys.stderr)
    sys.exit(1)


def def_statements(path, section):
    """Statements of one DEF section, each as its list of tokens."""
    inside = False
    statement = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not inside:
                if words and words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                return
            for word in words:
                statement.append(word)
                if word == ";":
                    yield number, statement
                    statement = []
    raise InputError(f"{path} has no complete {section} section")


def def_header(path):
    units = None
    die = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = tuple(numbers)
            elif words[:1] in (["PINS"], ["COMPONENTS"]):
                break
    if units is None or die is None:
        raise InputError(f"{path}: UNITS or DIEAREA missing before COMPONENTS")
    return units, die


def point(tokens, index, where):
    try:
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise ValueError
        return int(tokens[index + 1]), int(tokens[index + 2])
    except (IndexError, ValueError):
        raise InputError(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'") from None


def supply_pins(path):
    """(net, use, layer, (x0, y0, x1, y1) in DEF units) for every pin shape of a supply net."""
    shapes = []
    for number, tokens in def_statements(path, "PINS"):
        where = f"{path}:{number}"
        if tokens[0] != "-" or "+" not in tokens:
            raise InputError(f"{where}: unparsed pin statement '{' '.join(tokens[:6])}'")
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        if use not in ("POWER", "GROUND"):
            continue
        ports = []
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise InputError(f"{where}: unparsed word '{tokens[index]}' in pin {tokens[1]}")
            key = tokens[index + 1]
            if key == "PORT":
                ports.append({"boxes": [], "place": None})
                index += 2
            elif key == "LAYER":
                if not ports:
                    ports.append({"boxes": [], "place": None})
                layer = tokens[index + 2]
                ports[-1]["boxes"].append((layer, point(tokens, index + 3, where), point(tokens, index + 7, where)))
                index += 11
            elif key in ("FIXED", "PLACED", "COVER"):
                if not ports:
                    raise InputError(f"{where}: pin {tokens[1]} is placed before any shape")
                orient = tokens[index + 6] if index + 6 < len(tokens) else None
                if orient not in ORIENTATIONS:
                    raise InputError(f"{where}: pin {tokens[1]} has orientation '{orient}'")
                ports[-1]["place"] = (point(tokens, index + 2, where), orient)
                index += 7
            elif key in ("NET", "USE", "DIRECTION"):
                index += 3
            elif key == "SPECIAL":
                index += 2
            else:
                raise InputError(f"{where}: pin {tokens[1]} has '+ {key}', which is not read")
        for port in ports:
            if port["place"] is None:
                raise InputError(f"{where}: a port of pin {tokens[1]} is not placed")
            (origin_x, origin_y), orient = port["place"]
            turn = ORIENTATIONS[orient]
            for layer, corner0, corner1 in port["boxes"]:
                xs, ys = zip(turn(*corner0), turn(*corner1))
                shapes.append((net, use, layer, (origin_x + min(xs), origin_y + min(ys),
                                                 origin_x + max(xs), origin_y + max(ys))))
    return shapes


def rail_segments(path):
    segments = []
    with open(path, newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header != HEADER:
            raise InputError(f"{path}:1: header is {header}, not {HEADER}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7 or not row[0] or not row[3]:
                    raise ValueError
                node0 = (row[0], float(row[1]), float(row[2]))
                node1 = (row[3], float(row[4]), float(row[5]))
                current = float(row[6])
                if current < 0 or not all(math.isfinite(value) for value in (*node0[1:], *node1[1:], current)):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line '{','.join(row)}'") from None
            segments.append((node0, node1, current))
    if not segments:
        raise InputError(f"{path} lists no segment")
    return segments


def rail_current(folder, rail):
    """The solver's total power over the supply voltage of the run."""
    log = os.path.join(folder, f"{rail}.log")
    script = os.path.join(folder, f"{rail}.tcl")
    power = None
    volts = None
    for path, pattern, name in ((log, r"Total power\s*:\s*(\S+)\s*W", "power"),
                                (script, r'set ::so::volts "([^"]+)"', "volts")):
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        with open(path) as source:
            found = re.search(pattern, source.read())
        if not found:
            raise InputError(f"{path} gives no {name}")
        if name == "power":
            power = float(found.group(1))
        else:
            volts = float(found.group(1))
    if volts <= 0:
        raise InputError(f"{script}: supply voltage {volts}")
    return power / volts, power, volts


def inside(node, layer, box):
    name, x, y = node
    x0, y0, x1, y1 = box
    return (name == layer and x0 - SNAP_UM <= x <= x1 + SNAP_UM
            and y0 - SNAP_UM <= y <= y1 + SNAP_UM)


def cells(x0, y0, x1, y1):
    for column in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
        for row in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
            yield column, row


def touch(box0, box1):
    return (box0[0] <= box1[2] + SNAP_UM and box1[0] <= box0[2] + SNAP_UM
            and box0[1] <= box1[3] + SNAP_UM and box1[1] <= box0[3] + SNAP_UM)


def merged_taps(shapes):
    """Shapes of one rail and layer that overlap or abut form one tap."""
    taps = []
    for layer, box in shapes:
        joined = [tap for tap in taps if tap[0] == layer and any(touch(box, other) for other in tap[1])]
        tap = (layer, [box] + [other for each in joined for other in each[1]])
        taps = [each for each in taps if each not in joined] + [tap]
    return taps


def outline(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def tap_index(taps):
    index = {}
    for number, (layer, boxes) in enumerate(taps):
        for x0, y0, x1, y1 in boxes:
            for cell in cells(x0 - SNAP_UM, y0 - SNAP_UM, x1 + SNAP_UM, y1 + SNAP_UM):
                index.setdefault((layer, cell), []).append((number, (x0, y0, x1, y1)))
    return index


def taps_holding(node, index):
    layer, x, y = node
    found = set()
    for cell in cells(x, y, x, y):
        for number, box in index.get((layer, cell), ()):
            if inside(node, layer, box):
                found.add(number)
    return found


def taps_crossed(node0, node1, index):
    """Taps that a segment on their own layer runs over."""
    if node0[0] != node1[0]:
        return set()
    x0, x1 = sorted((node0[1], node1[1]))
    y0, y1 = sorted((node0[2], node1[2]))
    found = set()
    for cell in cells(x0, y0, x1, y1):
        for number, box in index.get((node0[0], cell), ()):
            if touch((x0, y0, x1, y1), box):
                found.add(number)
    return found


def edge_of(box, die):
    x0, y0, x1, y1 = box
    gaps = {"west": x0 - die[0], "south": y0 - die[1], "east": die[2] - x1, "north": die[3] - y1}
    edge = min(gaps, key=gaps.get)
    return edge, gaps[edge]


def tap_table(def_path, folder, rails):
    units, die_units = def_header(def_path)
    die = tuple(value / units for value in die_units)
    shapes = supply_pins(def_path)
    if rails:
        missing = set(rails) - {net for net, _, _, _ in shapes}
        if missing:
            raise InputError(f"{def_path}: no pin shape of {', '.join(sorted(missing))}")
    else:
        rails = sorted({net for net, _, _, _ in shapes}, key=lambda net: (net != "VDD", net))
    if not rails:
        raise InputError(f"{def_path}: no pin of a POWER or GROUND net")

    rows = []
    totals = []
    for rail in rails:
        path = os.path.join(folder, f"{rail}.current.csv")
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        segments = rail_segments(path)
        expected, power, volts = rail_current(folder, rail)
        taps = merged_taps([(layer, tuple(value / units for value in box))
                            for net, _, layer, box in shapes if net == rail])
        index = tap_index(taps)
        currents = [0.0] * len(taps)
        joins = [0] * len(taps)
        nodes = [0] * len(taps)
        for node0, node1, amperes in segments:
            holding0 = taps_holding(node0, index)
            holding1 = taps_holding(node1, index)
            for number in holding0 | holding1:
                nodes[number] += (number in holding0) + (number in holding1)
            for number in holding0 ^ holding1:
                currents[number] += amperes
                joins[number] += 1
            if not holding0 and not holding1:
                crossed = taps_crossed(node0, node1, index)
                if crossed:
                    layer, boxes = taps[min(crossed)]
                    box = outline(boxes)
                    raise InputError(f"{path}: a {layer} segment from {node0[1:]} to {node1[1:]} "
                                     f"runs over the {rail} tap at {box} without a node in it")

        # The file gives magnitudes only, so a join that carried current back into
        # a tap would be added with the wrong sign; the rail's total catches that.
        rail_total = 0.0
        for number, (layer, boxes) in enumerate(taps):
            box = outline(boxes)
            if joins[number] == 0:
                raise InputError(f"{path}: the {rail} tap on {layer} at {box} um has no segment"
                                 f" ({nodes[number]} node ends inside it)")
            edge, gap = edge_of(box, die)
            rows.append((rail, edge, box, layer, gap, currents[number]))
            rail_total += currents[number]
        if expected <= 0 or abs(rail_total - expected) > SUM_TOLERANCE * expected:
            raise InputError(f"{rail}: the taps carry {rail_total * 1e3:.2f} mA, but the solver's "
                             f"{power:g} W at {volts:g} V is {expected * 1e3:.2f} mA")
        totals.append((rail, len(taps), rail_total, power, volts))
    return die, rows, totals


def edge_order(row):
    rail, edge, box = row[:3]
    along = box[0] if edge in ("north", "south") else box[1]
    return (rail != "VDD", rail, ["north", "east", "south", "west"].index(edge), along)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder (RAIL.current.csv, RAIL.log)")
    parser.add_argument("--run", required=True, help="run name for the table's caption")
    parser.add_argument("--rail", action="append", help="rails to report (default: every supply net)")
    options = parser.parse_args()

    try:
        die, rows, totals = tap_table(options.def_path, options.ir, options.rail)
    except (InputError, OSError) as error:
        fail(error)

    print(f".. list-table:: Supply tap currents (run {options.run})")
    print("   :header-rows: 1")
    print()
    header = ["Rail", "Edge", "Centre x, y (um)", "Shape x by y (um)", "From the edge (um)",
              "Layer", "Current (mA)"]
    print("   * - " + "\n     - ".join(header))
    for rail, edge, box, layer, gap, current in sorted(rows, key=edge_order):
        x0, y0, x1, y1 = box
        cells = [rail, edge, f"{(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f}",
                 f"{x1 - x0:.2f} by {y1 - y0:.2f}", f"{gap:.2f}", layer, f"{current * 1e3:.2f}"]
        print("   * - " + "\n     - ".join(cells))
    print()
    for rail, count, total, power, volts in totals:
        print(f".. {rail}: {count} taps, {total * 1e3:.2f} mA in all, solver {power:g} W at {volts:g} V")
    print(f".. die {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um, DEF {options.def_path}, IR {options.ir}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import csv
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def sizes(lefs):
    result = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                result[macro] = (float(words[1]), float(words[3]))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--used", help="connection table of a metal-only change")
    args = parser.parse_args()

    # the use of each spare that the change connected
    uses = {}
    if args.used:
        rows = [line for line in open(args.used) if line.strip() and not line.lstrip().startswith("#")]
        for row in csv.DictReader(rows):
            if row["instance"].startswith("spare_"):
                uses[row["instance"]] = row["use"]

    masters = sizes(args.lef)
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS")
    stop = text.find("END COMPONENTS")
    if not units or start < 0 or stop < 0:
        print(f"FAIL spare map: {args.def_file} has no units or components")
        return 1
    scale = float(units.group(1))

    # each spare cell with its place, and each cluster's box without its leaf buffer
    cells = []
    boxes = {}
    for line in text[start:stop].split(";"):
        match = COMPONENT.match(line.replace("\n", " "))
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        spare = SPARE.match(name)
        if not spare:
            continue
        if master not in masters:
            print(f"FAIL spare map: no LEF size for {master}")
            return 1
        x = int(x) / scale
        y = int(y) / scale
        width, height = masters[master]
        cluster, cell = spare.groups()
        cells.append((cluster, name, master, x, y, orient))
        if cell.startswith("clock_"):
            continue
        box = boxes.setdefault(cluster, [x, y, x + width, y + height, 0])
        box[0] = min(box[0], x)
        box[1] = min(box[1], y)
        box[2] = max(box[2], x + width)
        box[3] = max(box[3], y + height)
        box[4] += 1
    if not cells:
        print(f"FAIL spare map: {args.def_file} has no spare cells")
        return 1

    # the clock net of each cluster's registers
    clocks = {}
    nets = text[text.find("\nNETS"):text.find("END NETS")]
    for net in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", net)
        if not match:
            continue
        for cluster in re.findall(r"\(\s*spare_(\d+)_flop_\d+\s+CLK\s*\)", net):
            clocks[cluster] = match.group(1)

    with open(args.cells, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cluster", "instance", "master", "x_um", "y_um", "orientation"] + (["use"] if args.used else []))
        for cluster, name, master, x, y, orient in sorted(cells):
            writer.writerow([cluster, name, master, f"{x:.2f}", f"{y:.2f}", orient]
                            + ([uses.get(name, "")] if args.used else []))
    missing = sorted(set(uses) - {cell[1] for cell in cells})
    if missing:
        print(f"FAIL spare map: {missing[0]} of the connection table is no spare cell of the layout")
        return 1
    with open(args.clusters, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cluster", "x_um", "y_um", "width_um", "height_um", "cells", "register_clock_net"])
        for cluster in sorted(boxes):
            x0, y0, x1, y1, count = boxes[cluster]
            members = sum(1 for cell in cells if cell[0] == cluster)
            writer.writerow([cluster, f"{(x0 + x1) / 2:.2f}", f"{(y0 + y1) / 2:.2f}", f"{x1 - x0:.2f}",
                             f"{y1 - y0:.2f}", members, clocks.get(cluster, "")])
    print(f"spare map: {len(boxes)} clusters, {len(cells)} spare cells"
          + (f", {len(uses)} used by the connection table" if args.used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())

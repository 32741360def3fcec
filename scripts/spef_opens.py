#!/usr/bin/env python3
"""Pins of routed nets that an extraction leaves off the driver's resistors.

Reads a SPEF and lists every net that has resistors but one of whose
connections (*CONN) is not joined to the net's driver through them, so
that its parasitics are partial and a timer reads those loads without
wire. The driver is a cell's output (*I ... O) or an input port (*P ... I).
Writes the nets' names, one a line, to --out, and exits 1 if there is any,
or if the SPEF has no net.
"""
import argparse
import pathlib
import re
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def nets(text):
    names = {}
    section = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.MULTILINE | re.DOTALL)
    if section:
        for line in section.group(1).splitlines():
            key, name = line.split(maxsplit=1)
            names[key] = name

    def shown(node):
        key, colon, pin = node.partition(":")
        return names.get(key, key) + colon + pin

    for block in re.findall(r"^\*D_NET (.*?)^\*END$", text, re.MULTILINE | re.DOTALL):
        head, _, rest = block.partition("\n")
        net = head.split()[0]
        conn = re.search(r"^\*CONN\n(.*?)(?=^\*CAP|^\*RES|\Z)", rest, re.MULTILINE | re.DOTALL)
        res = re.search(r"^\*RES\n(.*)", rest, re.MULTILINE | re.DOTALL)
        pins, drivers = [], []
        for line in (conn.group(1).splitlines() if conn else []):
            fields = line.split()
            if len(fields) < 3:
                continue
            pins.append(fields[1])
            if (fields[0], fields[2]) in (("*I", "O"), ("*P", "I")):
                drivers.append(fields[1])
        parent = {}
        edges = 0
        for line in (res.group(1).splitlines() if res else []):
            fields = line.split()
            if len(fields) >= 4:
                parent[find(parent, fields[1])] = find(parent, fields[2])
                edges += 1
        yield shown(net), pins, drivers, parent, edges, shown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = pathlib.Path(args.spef).read_text()
    count = 0
    unjudged = 0
    broken = []
    for name, pins, drivers, parent, edges, shown in nets(text):
        count += 1
        if not edges or len(pins) < 2:
            continue
        if len(drivers) != 1:
            unjudged += 1
            continue
        root = find(parent, drivers[0])
        missing = [pin for pin in pins if find(parent, pin) != root]
        if missing:
            broken.append(name)
            print(f"open in extraction: {name}, {len(missing)} of {len(pins)} pins not joined to the driver "
                  f"{shown(drivers[0])} ({shown(missing[0])} the first)")
    pathlib.Path(args.out).write_text("".join(f"{name}\n" for name in broken))
    if not count:
        print(f"FAIL spef opens: no net in {args.spef}")
        return 1
    print(f"spef opens: {len(broken)} of {count} nets with pins not joined to their driver; "
          f"{unjudged} wired nets without a single driver not judged")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())

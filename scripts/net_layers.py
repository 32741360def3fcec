#!/usr/bin/env python3
"""The routing layers and cuts of each net in a list, in a start DEF and in a
changed one: which masks a metal-only change touched on each net that it
rerouted. Usage: net_layers.py NETS START_DEF CHANGED_DEF"""

import re
import sys

LAYER = re.compile(r"\b(Metal\d|TopMetal\d|Via\d|TopVia\d)")


def layers(path, names):
    found = {}
    current = None
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            if current in names:
                found[current] = set()
        if current in names:
            found[current].update(LAYER.findall(line))
    if not inside:
        sys.exit(f"{path} has no NETS section")
    return found


def order(name):
    kind = 0 if name.startswith(("Metal", "TopMetal")) else 1
    return (name.startswith("Top"), int(re.sub(r"\D", "", name) or 0), kind)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    names = set(open(sys.argv[1]).read().split())
    if not names:
        sys.exit(f"{sys.argv[1]} names no net")
    start = layers(sys.argv[2], names)
    changed = layers(sys.argv[3], names)
    for name in sorted(names):
        if name not in changed:
            sys.exit(f"{name} is not in {sys.argv[3]}")
        before = sorted(start.get(name, set()), key=order)
        after = sorted(changed[name], key=order)
        print(f"{name:28s} start: {' '.join(before) if name in start else '(new net)'}")
        print(f"{'':28s} after: {' '.join(after)}")
    high = sorted(name for name in names if {"Metal5", "Via4"} & (start.get(name, set()) | changed[name]))
    print(f"nets with Metal5 or Via4 before or after: {len(high)} of {len(names)}: {' '.join(high)}")
    print(f"of them routed there in the start: {' '.join(name for name in high if {'Metal5', 'Via4'} & start.get(name, set())) or 'none'}")


if __name__ == "__main__":
    main()

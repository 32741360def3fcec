#!/usr/bin/env python3
"""Compares the pins of two LEF abstracts of one block: the outline, and
each signal pin's direction, shapes (layer and rectangle), side and place
in the order of its side. Supply pins are compared by name and direction.

Prints one line per difference and a verdict line, PINS PASS or PINS FAIL;
exits 1 on any difference, and on a file that it can't read or that holds
no macro or no pins.

Usage: pin_compare.py REFERENCE.lef NEW.lef [--macro NAME]
"""
import argparse
import re
import sys


def parse(path, macro_name):
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    macros = {}
    macro = None
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}}
            continue
        if in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
            continue
        if pin is None:
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
            continue
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword == "RECT" and in_port:
            numbers = [w for w in words[1:] if w != ";"]
            if len(numbers) != 4 or layer is None:
                raise ValueError(f"{path}:{number}: a RECT without four numbers or a layer")
            pin["shapes"].append((layer, tuple(round(float(n), 3) for n in numbers)))
        elif keyword == "END" and len(words) == 1 and in_port:
            in_port = False
            layer = None
        elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
            macro["pins"][pin["name"]] = pin
            pin = None
    if macro is not None:
        raise ValueError(f"{path}: MACRO {macro['name']} has no END")
    if macro_name:
        if macro_name not in macros:
            raise ValueError(f"{path}: no MACRO {macro_name}")
        found = macros[macro_name]
    elif len(macros) == 1:
        found = next(iter(macros.values()))
    else:
        raise ValueError(f"{path}: {len(macros)} macros; name one with --macro")
    if found["size"] is None or not found["pins"]:
        raise ValueError(f"{path}: MACRO {found['name']} has no SIZE or no pins")
    return found


def side(shapes, size):
    """The outline edge nearest to the pin's first shape."""
    _, (x1, y1, x2, y2) = shapes[0]
    width, height = size
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(distances, key=distances.get)


def orders(macro):
    """Each signal pin's side and its index along that side (west to east,
    south to north)."""
    by_side = {}
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        edge = side(pin["shapes"], macro["size"])
        _, (x1, y1, x2, y2) = pin["shapes"][0]
        key = x1 + x2 if edge in ("north", "south") else y1 + y2
        by_side.setdefault(edge, []).append((key, pin["name"]))
    result = {}
    for edge, pins in by_side.items():
        for index, (_, name) in enumerate(sorted(pins)):
            result[name] = (edge, index)
    return result


def compare(reference, new):
    differences = []
    if reference["size"] != new["size"]:
        differences.append(f"outline {reference['size']} -> {new['size']}")
    for name in sorted(set(reference["pins"]) - set(new["pins"])):
        differences.append(f"pin {name} missing")
    for name in sorted(set(new["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} added")
    reference_order = orders(reference)
    new_order = orders(new)
    for name in sorted(set(reference["pins"]) & set(new["pins"])):
        old, now = reference["pins"][name], new["pins"][name]
        if old["direction"] != now["direction"] or old["use"] != now["use"]:
            differences.append(f"pin {name} {old['direction']} {old['use']} -> {now['direction']} {now['use']}")
        if old["use"] in ("POWER", "GROUND"):
            continue
        if sorted(old["shapes"]) != sorted(now["shapes"]):
            differences.append(f"pin {name} shapes {sorted(old['shapes'])} -> {sorted(now['shapes'])}")
        if reference_order.get(name) != new_order.get(name):
            differences.append(f"pin {name} side and order {reference_order.get(name)} -> {new_order.get(name)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--macro")
    args = parser.parse_args()
    try:
        reference = parse(args.reference, args.macro)
        new = parse(args.new, args.macro)
    except (ValueError, IndexError) as error:
        print(f"PINS FAIL {error}")
        return 1
    differences = compare(reference, new)
    for line in differences:
        print(line)
    signal = sum(1 for pin in reference["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    sides = {}
    for edge, _ in orders(reference).values():
        sides[edge] = sides.get(edge, 0) + 1
    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(sides.items()))
    verdict = "PINS FAIL" if differences else "PINS PASS"
    print(f"{verdict} {args.new} against {args.reference}: outline {new['size'][0]} x {new['size'][1]} um, "
          f"{len(new['pins'])} pins, {signal} signal pins by side ({summary}), {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Orders the routing paths of given nets in a DEF so that each path starts
at a point of the paths before it.

The router writes a net's paths by layer and place. The timer's DEF reader
joins a path to the net's earlier wires only at its first point, so a path
that starts where only later paths reach (two collinear Metal2 segments
meeting at a via, the upper one first) stays apart, and extraction leaves
the pins beyond it off the driver. The shapes are kept as they are: paths
are only put in another order, and a plain segment whose last point is
reached but not its first is written the other way round.

--def IN --nets FILE (names, one a line) --out OUT. Fails if a named net is
not found, or has a path line that it cannot read.
"""
import argparse
import pathlib
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def points(path):
    """Points of one path (layer and what follows), with * resolved."""
    found = []
    x = y = None
    for px, py in POINT.findall(path.split(" RECT ")[0]):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        if x is None or y is None:
            raise ValueError(f"path starts with *: {path}")
        found.append((x, y))
    if not found:
        raise ValueError(f"path has no point: {path}")
    return found


def plain_segment(path):
    """A segment of two points and nothing else, which may be reversed."""
    return re.fullmatch(r"(\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", path.strip()) is not None


def reverse(path):
    layer, rest = path.strip().split(" ", 1)
    (x1, y1), (x2, y2) = points(path)
    first = f"( {x2} {y2} )"
    second = f"( {'*' if x1 == x2 else x1} {'*' if y1 == y2 else y1} )"
    return f"{layer} {first} {second}"


def order(paths):
    seen = set(points(paths[0]))
    done = [paths[0]]
    left = list(paths[1:])
    changed = 0
    while left:
        for index, path in enumerate(left):
            if points(path)[0] in seen:
                break
        else:
            for index, path in enumerate(left):
                if plain_segment(path) and points(path)[-1] in seen:
                    left[index] = path = reverse(path)
                    break
            else:
                index, path = 0, left[0]
        if index:
            changed += 1
        done.append(path)
        seen.update(points(path))
        del left[index]
    return done, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    wanted = [name for name in pathlib.Path(args.nets).read_text().split() if name]
    lines = pathlib.Path(args.def_path).read_text().split("\n")
    starts = {}
    in_nets = False
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and line.startswith("    - "):
            starts[line.split()[1]] = number
    for name in wanted:
        if name not in starts:
            print(f"FAIL def path order: no net {name} in {args.def_path}")
            return 1
        number = starts[name]
        while "+ ROUTED " not in lines[number]:
            number += 1
            if lines[number].startswith("    - ") or lines[number].startswith("END NETS"):
                print(f"FAIL def path order: net {name} has no routing")
                return 1
        first = number
        paths = []
        indent = lines[first][:len(lines[first]) - len(lines[first].lstrip())]
        while True:
            text = lines[number].strip()
            last = text.endswith(";")
            body = text[:-1].rstrip() if last else text
            if number == first:
                body = body.split("+ ROUTED ", 1)[1]
            elif body.startswith("NEW "):
                body = body[4:]
            else:
                print(f"FAIL def path order: net {name}, line {number + 1} is no path: {text}")
                return 1
            paths.append(body.strip())
            if last:
                break
            number += 1
        try:
            ordered, changed = order(paths)
        except ValueError as error:
            print(f"FAIL def path order: net {name}: {error}")
            return 1
        rewritten = [f"{indent}+ ROUTED {ordered[0]} "] + [f"{indent}NEW {path} " for path in ordered[1:]]
        rewritten[-1] = rewritten[-1] + ";"
        lines[first:number + 1] = rewritten
        print(f"def path order: {name}, {len(paths)} paths, {changed} moved")
    pathlib.Path(args.out).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

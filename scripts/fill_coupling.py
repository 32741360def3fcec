import argparse
import re
import sys
from pathlib import Path

FILL_DATATYPE = 22
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def shapes(arguments):
    import klayout.db as kdb

    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.top}")

    windows = kdb.Region()
    if arguments.window:
        for line in Path(arguments.window).read_text().splitlines():
            fields = line.split()
            if len(fields) != 4:
                fail(f"{arguments.window}: cannot read '{line}'")
            x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in fields)
            windows.insert(kdb.Box(x0, y0, x1, y1))
        if windows.is_empty():
            fail(f"{arguments.window} holds no window")
        windows.merge()

    # the level's own fill only: the top cell's shapes, not its children's
    total = 0
    with open(arguments.out, "w") as out:
        for gds, name in METALS.items():
            index = layout.find_layer(gds, FILL_DATATYPE)
            if index is None:
                continue
            region = kdb.Region(top.shapes(index))
            if arguments.window:
                region = region.interacting(windows)
            count = 0
            for polygon in region.each():
                if not polygon.is_box():
                    fail(f"{name} fill shape {polygon} is not a rectangle")
                box = polygon.bbox()
                out.write(f"{name} {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                          f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}\n")
                count += 1
            print(f"{name:10} {count:8d} fill shapes")
            total += count
    if not total:
        fail(f"{arguments.gds} holds no fill in {arguments.top} on datatype {FILL_DATATYPE}")
    print(f"{'all':10} {total:8d} fill shapes written to {arguments.out}")


def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    report = {"wns": None, "endpoints": [], "nets": []}
    for line in path.read_text().splitlines():
        fields = line.split()
        if line.startswith("setup wns "):
            report["wns"] = float(fields[2])
        elif fields[0] == "endpoint" and len(fields) == 7:
            # an endpoint of several path groups keeps its worst path
            if all(fields[1] != end[0] for end in report["endpoints"]):
                report["endpoints"].append((fields[1], *map(float, fields[2:6]), fields[6]))
        elif fields[0] == "path" and len(fields) == 6:
            report["nets"].append((int(fields[1]), fields[3]))
        else:
            fail(f"{path}: cannot read '{line}'")
    if report["wns"] is None or len(report["endpoints"]) < 10:
        fail(f"{path} lacks the setup wns or ten endpoints")
    return report


def net_capacitance(path, names):
    """total capacitance in pF of each named net, from the D_NET lines"""
    if not path.is_file():
        fail(f"{path} is missing")
    name_map = {}
    totals = {}
    wanted = set(names)
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                if line.split()[1:] != ["1", "PF"]:
                    fail(f"{path}: unexpected capacitance unit '{line.strip()}'")
            elif line.startswith("*") and not line.startswith("*D_NET") and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                if name in wanted:
                    name_map[key] = name
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                name = name_map.get(key, key.replace("\\", ""))
                if name in wanted:
                    totals[name] = float(total)
    missing = wanted - set(totals)
    if missing:
        fail(f"{path} has no D_NET for {sorted(missing)[:3]}")
    return totals


def compare(arguments):
    folder = Path(arguments.dir)
    drawn = read_report(folder / "drawn.txt")
    filled = read_report(folder / "fill.txt")
    print(f"setup wns as drawn {drawn['wns']:.4f} ns, with grounded fill {filled['wns']:.4f} ns, "
          f"difference {filled['wns'] - drawn['wns']:+.4f} ns")

    # the change split into launch clock, data path and capture side
    filled_ends = {end[0]: end for end in filled["endpoints"]}
    print("\nten worst setup endpoints as drawn (slow corner), ns; changes with fill:")
    print("launch clock arrival, data path delay, required time (capture clock)")
    print(f"{'drawn':>8} {'fill':>8} {'change':>8} {'launch':>8} {'data':>8} {'required':>8}  endpoint")
    for name, slack, launch, arrival, required, start in drawn["endpoints"][:10]:
        other = filled_ends.get(name)
        if other is None:
            print(f"{slack:8.4f} {'':>8} {'':>8} {'':>8} {'':>8} {'':>8}  {name} (not among the 40 worst with fill)")
            continue
        _, slack_fill, launch_fill, arrival_fill, required_fill, start_fill = other
        if start_fill != start:
            print(f"{slack:8.4f} {slack_fill:8.4f} {slack_fill - slack:+8.4f} {'':>8} {'':>8} {'':>8}  {name} "
                  f"(worst path starts at {start_fill} with fill)")
            continue
        print(f"{slack:8.4f} {slack_fill:8.4f} {slack_fill - slack:+8.4f} {launch_fill - launch:+8.4f} "
              f"{(arrival_fill - launch_fill) - (arrival - launch):+8.4f} {required_fill - required:+8.4f}  {name}")
    print("\nten worst setup endpoints with fill, slack ns")
    for name, slack, *_ in filled["endpoints"][:10]:
        print(f"{slack:8.4f}  {name}")

    names = sorted({net for _, net in drawn["nets"]})
    before = net_capacitance(folder / "drawn.spef", names)
    after = net_capacitance(folder / "fill.spef", names)
    gains = sorted(names, key=lambda net: after[net] - before[net], reverse=True)
    worst_path = {net for index, net in drawn["nets"] if index == 0}
    print("\nnets of the ten worst paths by nominal capacitance gained, fF (* on the worst path)")
    print(f"{'drawn':>9} {'fill':>9} {'gain':>8} {'gain %':>7}  net")
    for net in gains[:arguments.nets]:
        share = 100.0 * (after[net] - before[net]) / before[net] if before[net] else 0.0
        mark = "*" if net in worst_path else " "
        print(f"{before[net] * 1e3:9.2f} {after[net] * 1e3:9.2f} {(after[net] - before[net]) * 1e3:8.2f} {share:6.1f}% "
              f"{mark}{net}")
    total_before = sum(before[net] for net in worst_path)
    total_after = sum(after[net] for net in worst_path)
    print(f"\nworst path: {len(worst_path)} nets, {total_before * 1e3:.1f} fF as drawn, {total_after * 1e3:.1f} fF with fill "
          f"({100.0 * (total_after - total_before) / total_before:+.1f}%)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reader = commands.add_parser("shapes")
    reader.add_argument("--gds", required=True)
    reader.add_argument("--top", required=True)
    reader.add_argument("--out", required=True)
    reader.add_argument("--window")
    reader.set_defaults(run=shapes)
    judge = commands.add_parser("compare")
    judge.add_argument("--dir", required=True)
    judge.add_argument("--nets", type=int, default=12)
    judge.set_defaults(run=compare)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()

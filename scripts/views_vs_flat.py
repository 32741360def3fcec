import argparse
import hashlib
import pathlib
import re
import sys

CHECKS = ("setup", "hold")


def number(text):
    return None if text == "none" else float(text)


def read(path, side, mode, corner):
    # a failed run's log stands beside the last good one, which is then stale
    failed = path.with_name(path.name + ".failed")
    if failed.is_file():
        lines = [line for line in failed.read_text().splitlines() if line.startswith(("FAIL", "Error"))]
        return f"failed ({lines[-1] if lines else 'no message'}, log {failed})"
    if not path.is_file():
        return f"{path} is missing"
    text = path.read_text()
    end = re.search(rf"^figures of {side} timing {mode} {corner}: (\d+) ports$", text, re.MULTILINE)
    top = re.search(r"^top setup (\S+) hold (\S+)$", text, re.MULTILINE)
    ports = {name: {"setup": number(setup), "hold": number(hold)}
             for name, setup, hold in re.findall(r"^port (\S+) setup (\S+) hold (\S+)$", text, re.MULTILINE)}
    if not end or not top or not ports or int(end.group(1)) != len(ports):
        return f"{path} has no complete set of figures"
    figures = {"top setup": number(top.group(1)), "top hold": number(top.group(2)), "ports": ports}
    for check in CHECKS:
        values = [port[check] for port in ports.values() if port[check] is not None]
        figures[f"boundary {check}"] = min(values) if values else None
    summary = re.search(rf"^flat timing {mode} {corner}: .*$", text, re.MULTILINE)
    if summary:
        verdict = re.search(rf"^(PASS|FAIL) flat timing {mode} {corner}", text, re.MULTILINE)
        figures["flat summary"] = f"{summary.group(0)} ({verdict.group(1) if verdict else 'no verdict'})"
    return figures


def slack(value):
    return "no path" if value is None else f"{value:.3f}"


parser = argparse.ArgumentParser(description="compares timing with the partition's views against flat timing")
parser.add_argument("--logs", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--flat-corners", nargs="+", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ns")
parser.add_argument("--one-sided", nargs="*", default=[], metavar="PORT:CHECK:REASON",
                    help="a port, in every partition, that may have paths on one side only")
parser.add_argument("--run", required=True)
parser.add_argument("--layouts", nargs="+", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--worst", type=int, default=10, help="ports held to the tolerance for each mode, corner and check")
arguments = parser.parse_args()

logs = pathlib.Path(arguments.logs)
tolerance = arguments.tolerance
allowed = {}
for entry in arguments.one_sided:
    port, check, reason = entry.split(":", 2)
    allowed[(port, check)] = reason
problems = []
lines = [
    f"Partition views against flat timing, run {arguments.run}",
    "",
    "Views: the top's netlist, parasitics and constraints, with each partition a block from its LEF and",
    "its Liberty of the mode and corner. Flat: both netlists with their parasitics under the same",
    "constraints, by the flat timing script. Top is the worst slack of the paths that end in the top or",
    "cross a partition port, boundary that of the paths across a port. Slacks in ns, difference views",
    f"minus flat. Tolerance {tolerance:.3f} ns on every figure and on the {arguments.worst} worst ports of each check;",
    "every other port check is counted against it. A check that has paths on one side only fails",
    "unless the make file lists it with its reason.",
    "",
]
for layout in arguments.layouts:
    path = pathlib.Path(layout)
    if path.is_file():
        lines.append(f"Layout: {layout}, sha256 {hashlib.sha256(path.read_bytes()).hexdigest()[:12]}")
    else:
        lines.append(f"Layout: {layout} is missing")
        problems.append(f"{layout} is missing")
lines.append("")

table = [("mode", "corner", "figure", "views", "flat", "difference")]
details = []
for mode in arguments.modes:
    for corner in arguments.corners:
        views = read(logs / f"views_{mode}_{corner}.log", "views", mode, corner)
        flat = None
        if corner in arguments.flat_corners:
            flat = read(logs / f"flat_{mode}_{corner}.log", "flat", mode, corner)
        if isinstance(views, str):
            problems.append(f"views {mode} {corner}: {views}")
            table.append((mode, corner, "every figure", "unread", "", ""))
            continue
        if isinstance(flat, str):
            problems.append(f"flat {mode} {corner}: {flat}")
        for figure in ("top setup", "top hold", "boundary setup", "boundary hold"):
            if not isinstance(flat, dict):
                table.append((mode, corner, figure, slack(views[figure]), "not run" if flat is None else "unread", ""))
                continue
            if views[figure] is None or flat[figure] is None:
                gap = "one side" if views[figure] != flat[figure] else ""
                if gap:
                    problems.append(f"{mode} {corner} {figure}: paths on one side only")
            else:
                gap = f"{views[figure] - flat[figure]:+.3f}"
                if abs(views[figure] - flat[figure]) > tolerance:
                    problems.append(f"{mode} {corner} {figure}: views {slack(views[figure])}, "
                                    f"flat {slack(flat[figure])}")
            table.append((mode, corner, figure, slack(views[figure]), slack(flat[figure]), gap))
        if not isinstance(flat, dict):
            continue

        # Every port of every partition is compared, and the tolerance holds
        # for the worst ports of each check, whose paths set the top's timing.
        names = sorted(set(views["ports"]) | set(flat["ports"]))
        over = 0
        largest = (0.0, "", "")
        notes = {}
        details.append(flat["flat summary"])
        for check in CHECKS:
            def pair(name):
                return [side["ports"].get(name, {}).get(check) for side in (views, flat)]

            for name in names:
                view_slack, flat_slack = pair(name)
                if (view_slack is None) != (flat_slack is None):
                    reason = allowed.get((name.split("/", 1)[1], check))
                    if not reason:
                        problems.append(f"{mode} {corner}: {name} {check} has paths on one side only")
                    else:
                        notes[(check, reason)] = (f"{name.split('/', 1)[1]} {check} has paths on the "
                                                  f"{'flat' if view_slack is None else 'views'} side only: {reason}")
                elif view_slack is not None:
                    gap = abs(view_slack - flat_slack)
                    largest = max(largest, (gap, name, check))
                    over += gap > tolerance

            ranked = sorted((name for name in names if None not in pair(name)), key=lambda name: min(pair(name)))
            details.append(f"worst {check} through the partition ports, {mode} {corner}")
            details.append(f"  {'port':30} {'views':>9} {'flat':>9} {'difference':>11}")
            for name in ranked[:arguments.worst]:
                view_slack, flat_slack = pair(name)
                details.append(f"  {name:30} {slack(view_slack):>9} {slack(flat_slack):>9} "
                               f"{view_slack - flat_slack:>+11.3f}")
                if abs(view_slack - flat_slack) > tolerance:
                    problems.append(f"{mode} {corner} {name} {check}: views {slack(view_slack)}, "
                                    f"flat {slack(flat_slack)}")
        table.append((mode, corner, "port checks over tolerance", f"{over} of {2 * len(names)}", "",
                      f"largest {largest[0]:.3f}, {largest[1]} {largest[2]}"))
        details.extend(notes.values())
        details.append("")

widths = [max(len(row[column]) for row in table) for column in range(6)]
for row in table:
    cells = [cell.ljust(width) if column < 3 else cell.rjust(width) if column < 5 else cell
             for column, (cell, width) in enumerate(zip(row, widths))]
    lines.append("  ".join(cells).rstrip())
lines.append("")
lines.append("The flat script's own figures cover the paths inside the partitions as well.")
lines.append("")
lines.extend(details)
if problems:
    lines.append(f"FAIL views against flat: {len(problems)} problems")
    lines.extend(f"  {problem}" for problem in problems)
else:
    lines.append(f"PASS views against flat: every figure and the worst ports within {tolerance:.3f} ns")
pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)

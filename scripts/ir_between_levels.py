import argparse
import json
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from grid_em import CheckError, read_currents, solver_resistors, wire_limit  # noqa: E402

RAILS = ("VDD", "VSS")


def fail(text):
    print(f"FAIL ir between levels: {text}")
    sys.exit(1)


def figure(report, name):
    if not report:
        return None
    if not os.path.isfile(report):
        fail(f"{report} is missing")
    with open(report) as source:
        return json.load(source).get("figures", {}).get(name)


def strap_boxes(inst, rail, layer):
    # the partition's supply pins on TopMetal1, in the top's coordinates
    mterm = inst.getMaster().findMTerm(rail)
    if mterm is None:
        fail(f"{inst.getName()} has no {rail} pin")
    transform = inst.getTransform()
    boxes = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
                continue
            # corners one by one, since the binding takes no Rect here
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            boxes.append(odb.Rect(xs[0], ys[0], xs[1], ys[1]))
    # the abstract repeats a strap's ends at the die's edge as short shapes
    # inside the strap; each strap counts once
    def inside(small, large):
        return (small is not large and large.xMin() <= small.xMin() and small.xMax() <= large.xMax()
                and large.yMin() <= small.yMin() and small.yMax() <= large.yMax())
    return [box for box in boxes if not any(inside(box, other) for other in boxes)]


def via_points(block, rail, bottom, top):
    # the top's vias from its TopMetal2 straps down onto TopMetal1
    net = block.findNet(rail)
    if net is None:
        fail(f"no net {rail} in the top")
    points = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getBlockVia() or box.getTechVia()
            if via.getBottomLayer().getName() == bottom and via.getTopLayer().getName() == top:
                x, y = box.getViaXY()
                points.append((x, y))
    return points


def pin_currents(block, copies, rail, folder, factor):
    # the top run's TopMetal1 segments that lie on each copy's pins
    micron = block.getDbUnitsPerMicron()
    layers = {layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
    try:
        rows = read_currents(os.path.join(folder, f"{rail}.current.csv"), layers, micron)
        if len(rows) != solver_resistors(os.path.join(folder, f"{rail}.log")):
            fail(f"{folder}: the {rail} current file holds fewer or more resistors than the solver's log counts")
    except CheckError as error:
        fail(str(error))
    segments = [(x0, y0, x1, y1, current) for layer0, x0, y0, layer1, x1, y1, current in rows
                if layer0 == "TopMetal1" and layer1 == "TopMetal1"]
    results = []
    for inst in copies:
        worst = None
        count = 0
        for box in strap_boxes(inst, rail, "TopMetal1"):
            width = min(box.dx(), box.dy()) / micron
            for x0, y0, x1, y1, current in segments:
                if not (box.xMin() <= min(x0, x1) and max(x0, x1) <= box.xMax()
                        and box.yMin() <= min(y0, y1) and max(y0, y1) <= box.yMax()):
                    continue
                count += 1
                current_ma = current * 1000 * factor
                use = current_ma / wire_limit("TopMetal1", width)
                if worst is None or use > worst[0]:
                    worst = (use, current_ma, width, (x0 + x1) / 2 / micron, (y0 + y1) / 2 / micron)
        if worst is None:
            fail(f"the top run has no {rail} segment on the TopMetal1 pins of {inst.getName()} ({folder})")
        results.append((inst.getName(), count, worst))
    return results


def segment_drops(low, high, positions):
    # The strap is held at each via and loaded evenly along its length: a
    # span of length g between two vias sags by j r g^2 / 8 in its middle,
    # an end of length e beyond the last via by j r e^2 / 2 at its tip.
    # Returns each span's length and its factor of j r.
    spans = []
    spans.append(((positions[0] - low), (positions[0] - low) ** 2 / 2))
    for first, second in zip(positions, positions[1:]):
        spans.append((second - first, (second - first) ** 2 / 8))
    spans.append(((high - positions[-1]), (high - positions[-1]) ** 2 / 2))
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="top_def", required=True, help="the top's DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' and the partition's")
    parser.add_argument("--partition", default="tse_stripe")
    parser.add_argument("--power-mw", type=float, help="the partition's power at the virus load")
    parser.add_argument("--partition-report", help="the partition's sign-off report, for its power and drop")
    parser.add_argument("--top-report", help="the top's sign-off report, for its drop")
    parser.add_argument("--supply", type=float, default=1.08)
    parser.add_argument("--limit-pct", type=float, default=1.6)
    parser.add_argument("--top-currents", help="the top run's ir folder; by default beside --top-report")
    parser.add_argument("--current-factor", type=float, default=1.25, help="of the run's current, as for its IR target")
    parser.add_argument("--current-margin", type=float, default=0.5, help="share of the current limit allowed")
    args = parser.parse_args()
    if args.top_currents is None and args.top_report:
        args.top_currents = os.path.join(os.path.dirname(args.top_report), "ir")

    for path in args.lef + [args.top_def]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    tech = openroad.Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(args.top_def)
    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()

    # TopMetal1's sheet resistance from the technology LEF
    layer = tech.getDB().getTech().findLayer("TopMetal1")
    sheet = layer.getResistance()
    if not sheet > 0:
        fail("TopMetal1 has no sheet resistance in the technology LEF")

    # the partition's current at the virus load
    power_mw = args.power_mw
    if power_mw is None:
        power_mw = figure(args.partition_report, "power_mw")
    if power_mw is None:
        fail("no power for the partition: give --power-mw or a sign-off report with power_mw")
    current = power_mw / 1000 / args.supply

    copies = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.partition]
    if not copies:
        fail(f"no {args.partition} in {args.top_def}")

    worst = {}
    for rail in RAILS:
        vias = via_points(block, rail, "TopMetal1", "TopMetal2")
        worst[rail] = (0.0, None)
        for inst in copies:
            straps = strap_boxes(inst, rail, "TopMetal1")
            if not straps:
                fail(f"{inst.getName()} has no {rail} pin on TopMetal1")

            # current per micron of strap, shared evenly over the rail's straps
            length = sum(max(box.dx(), box.dy()) for box in straps) / micron
            per_micron = current / length
            gaps = []
            for box in straps:
                upright = box.dy() >= box.dx()
                width = (box.dx() if upright else box.dy()) / micron
                ohm_per_micron = sheet / width
                low, high = (box.yMin(), box.yMax()) if upright else (box.xMin(), box.xMax())
                positions = sorted(
                    (y if upright else x) / micron
                    for x, y in vias
                    if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()
                )
                if not positions:
                    fail(f"{rail} strap of {inst.getName()} at {box.xMin() / micron:.2f}, {box.yMin() / micron:.2f} has no via from TopMetal2")
                spans = segment_drops(low / micron, high / micron, positions)
                gaps.extend(positions[index + 1] - positions[index] for index in range(len(positions) - 1))
                for span, factor in spans:
                    drop = per_micron * ohm_per_micron * factor
                    if drop > worst[rail][0]:
                        worst[rail] = (drop, f"{inst.getName()} strap at x {box.xMin() / micron:.2f}, span {span:.1f} um, {width:.2f} um wide")
            print(f"{rail} {inst.getName()}: {len(straps)} straps of {length:.0f} um in all, "
                  f"vias {min(gaps, default=0):.1f} to {max(gaps, default=0):.1f} um apart, {per_micron * 1e6:.3f} uA/um")

    print(f"partition {power_mw:.2f} mW, {current * 1000:.2f} mA per rail at {args.supply:.2f} V; TopMetal1 {sheet * 1000:.1f} mohm/sq")
    between = 0.0
    for rail in RAILS:
        drop, where = worst[rail]
        percent = 100 * drop / args.supply
        between = max(between, percent)
        print(f"{rail}: {drop * 1000:.4f} mV, {percent:.4f}% of {args.supply:.2f} V, worst at {where}")
    print(f"drop along the partition's TopMetal1 pins between the top's vias: {between:.4f}%")

    # Current along the pins, which the partition's run holds at the supply:
    # the top run's, against the TopMetal1 limit of the SG13G2 Process
    # Specification (Maximum Current Densities) and the project's margin.
    overloaded = []
    if args.top_currents:
        for rail in RAILS:
            for name, count, (use, current_ma, width, x, y) in pin_currents(block, copies, rail, args.top_currents,
                                                                             args.current_factor):
                print(f"{rail} {name} current along its TopMetal1 pins: {current_ma:.4f} mA at {x:.3f}, {y:.3f} "
                      f"({width:.2f} um wide, {count} segments of the top run), {use:.2%} of the limit "
                      f"(project margin {args.current_margin:.0%})")
                if use > args.current_margin:
                    overloaded.append(f"{rail} {name} {use:.1%} of the TopMetal1 limit at {x:.3f}, {y:.3f}")

    # the three terms against the share of the target at the virus load
    top_pct = figure(args.top_report, "ir_drop_pct")
    partition_pct = figure(args.partition_report, "ir_drop_pct")
    if top_pct is None or partition_pct is None:
        fail("the levels' own drops are not known yet (ir_drop_pct in both sign-off reports)")
    total = top_pct + partition_pct + between
    print(f"top {top_pct:.3f}% + partition {partition_pct:.3f}% + between {between:.4f}% = {total:.3f}% (limit {args.limit_pct}% at the virus load)")
    if total > args.limit_pct:
        fail(f"{total:.3f}% over {args.limit_pct}%")
    if overloaded:
        fail(f"current along the pins over {args.current_margin:.0%} of the limit: {'; '.join(overloaded)}")
    print("PASS ir between levels")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")

import argparse
import os
import sys

import klayout.db as db

# TopMetal2 drawing, pin and fill in the kit's GDS layers
TOP_METAL2 = [(134, 0), (134, 2), (134, 22)]
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"FAIL tm2 spacing: {text}")
    sys.exit(1)


def load(path, lefs, map_file):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        config = options.lefdef_config
        # relative LEF paths would count from the DEF's folder
        config.map_file = os.path.abspath(map_file)
        config.lef_files = [os.path.abspath(lef) for lef in lefs]
        config.read_lef_with_def = False
        config.produce_lef_pins = True
    layout.read(path, options)
    return layout


def metal(layout, name):
    region = db.Region()
    top = layout.cell(name) if layout.has_cell(name) else layout.top_cell()
    for number, datatype in TOP_METAL2:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))

    # net names from the DEF reader would keep a net's shapes from merging
    # with another's, vias with their straps among them
    region.remove_properties()
    return region.merged()


def inner_side(edge, region):
    # the side of an edge that lies in the metal, as a unit normal
    dx = edge.dx() / edge.length()
    dy = edge.dy() / edge.length()
    x = (edge.p1.x + edge.p2.x) // 2
    y = (edge.p1.y + edge.p2.y) // 2
    for nx, ny in ((dy, -dx), (-dy, dx)):
        px = x + round(2 * nx)
        py = y + round(2 * ny)
        if (db.Region(db.Box(px - 1, py - 1, px + 1, py + 1)) - region).is_empty():
            return nx, ny
    return None


def line_width_over(edge, region, limit):
    # true where the metal reaches more than limit inward from the edge
    normal = inner_side(edge, region)
    if normal is None:
        return False
    nx, ny = normal
    depth = limit + 2
    x1, y1, x2, y2 = edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y
    probe = db.Polygon([
        db.Point(x1, y1), db.Point(x2, y2),
        db.Point(round(x2 + nx * depth), round(y2 + ny * depth)),
        db.Point(round(x1 + nx * depth), round(y1 + ny * depth)),
    ])
    return (db.Region(probe) - region).is_empty()


def run_length(first, second):
    # length over which the two edges face each other
    dx = first.dx() / first.length()
    dy = first.dy() / first.length()
    a = sorted((first.p1.x * dx + first.p1.y * dy, first.p2.x * dx + first.p2.y * dy))
    b = sorted((second.p1.x * dx + second.p1.y * dy, second.p2.x * dx + second.p2.y * dy))
    return max(0.0, min(a[1], b[1]) - max(a[0], b[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="the top's GDS, or its DEF with --lef")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map"))
    parser.add_argument("--top", default="tse_top")
    parser.add_argument("--report", help="text file of every violation")
    args = parser.parse_args()

    for path in [args.layout] + args.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    layout = load(args.layout, args.lef, args.map)
    dbu = layout.dbu
    region = metal(layout, args.top)
    if region.is_empty():
        fail(f"no TopMetal2 in {args.layout}")

    # candidates: spacing or notch under 5 um over a run of 50 um or more
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu)
    wide = round(WIDE_UM / dbu)
    candidates = region.space_check(space, False, db.Metrics.Projection, None, run)

    # keep those where a line is wider than 5 um and the run is over 50 um
    violations = []
    for pair in candidates.each():
        length = run_length(pair.first, pair.second)
        if length <= run:
            continue
        if not (line_width_over(pair.first, region, wide) or line_width_over(pair.second, region, wide)):
            continue
        violations.append((pair.distance() * dbu, length * dbu, pair.bbox()))

    shapes = region.count()
    print(f"TopMetal2: {shapes} merged shapes, {candidates.count()} spacings under {SPACE_UM} um over {RUN_UM} um or more")
    if args.report:
        with open(args.report, "w") as report:
            for distance, length, box in violations:
                report.write(f"{distance:.3f} um over {length:.1f} um at ({box.left * dbu:.2f} {box.bottom * dbu:.2f}) ({box.right * dbu:.2f} {box.top * dbu:.2f})\n")
    for distance, length, box in sorted(violations)[:20]:
        print(f"  {distance:.3f} um over {length:.1f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
    if violations:
        fail(f"{len(violations)} places under {SPACE_UM} um beside a line wider than {WIDE_UM} um over more than {RUN_UM} um ({args.layout})")
    print(f"PASS tm2 spacing: no TopMetal2 line wider than {WIDE_UM} um runs within {SPACE_UM} um of another for over {RUN_UM} um ({args.layout})")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")

import argparse
import hashlib
import json
import os
import pathlib
import re
import sys
import time
import tomllib

import odb
import openroad

VOLTS = 1.32
MARGIN = 0.5
SLOW_CORNER = "slow_1p08V_125C"

# SG13G2 Process Specification, Maximum Current Densities (DC, 105 C):
# wires as (least width um, width up to which the limit is flat, flat limit
# mA, mA/um above), cuts in mA per via
WIRE_LIMITS = {
    "Metal1": (0.16, 0.36, 0.36, 1.0),
    "Metal2": (0.2, 0.3, 0.6, 2.0),
    "Metal3": (0.2, 0.3, 0.6, 2.0),
    "Metal4": (0.2, 0.3, 0.6, 2.0),
    "Metal5": (0.2, 0.3, 0.6, 2.0),
    "TopMetal1": (1.64, 0.0, 0.0, 15.0),
    "TopMetal2": (2.0, 0.0, 0.0, 16.0),
}
CUT_LIMITS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path) or not os.path.getsize(path):
        raise InputError(f"{path} is missing or empty")
    return path


def clock_frequency(name):
    return 175e6 if "175" in name else 156.25e6


def wire_limit(layer, width_um):
    if layer not in WIRE_LIMITS:
        raise InputError(f"no current limit for wires on {layer}")
    least, flat_to, flat, per_um = WIRE_LIMITS[layer]
    if width_um < least - 1e-9:
        raise InputError(f"a {width_um:.3f} um wire on {layer} is under the layer's least width")
    return flat if width_um <= flat_to + 1e-9 else per_um * width_um


def cut_limit(layer, cuts):
    if layer not in CUT_LIMITS:
        raise InputError(f"no current limit for cuts on {layer}")
    return CUT_LIMITS[layer] * cuts


# configuration and sign-off run

def read_configuration(path):
    with open(need(path), "rb") as source:
        configuration = tomllib.load(source)
    name = configuration.get("name", pathlib.Path(path).stem)
    layout = configuration.get("files", {}).get("def")
    if not layout:
        raise InputError(f"{path} has no [files] def")
    modes = configuration.get("mode", [])
    functional = [mode for mode in modes if mode.get("name") == "func"]
    if len(functional) != 1:
        raise InputError(f"{path} has no single [[mode]] func")
    macro_libraries = {}
    for macro in configuration.get("macro", []):
        slow = macro.get("lib", {}).get("slow")
        if slow:
            macro_libraries[macro["name"]] = slow
    return name, layout, functional[0]["sdc"], macro_libraries


def check_run(folder, layout):
    report_path = need(os.path.join(folder, "report.json"))
    with open(report_path) as source:
        report = json.load(source)
    wanted = os.path.realpath(layout)
    digests = [digest for path, digest in report.get("inputs", {}).items() if os.path.realpath(path) == wanted]
    if len(digests) != 1:
        raise InputError(f"{report_path} names no input {layout}")
    if digests[0] != sha256(layout):
        raise InputError(f"the sign-off run in {folder} read another {layout} (sha256 {digests[0][:12]}), "
                         f"not the one now there (sha256 {sha256(layout)[:12]})")
    return report.get("verdict", "unknown"), digests[0]


def clock_ports(sdc_files):
    ports = []
    pending = list(sdc_files)
    seen = set()
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        for line in open(need(path)):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "source":
                pending.append(words[1])
            elif words[0] == "create_clock":
                found = re.search(r"\[get_ports \{?([\w\[\]]+)\}?\]", line)
                if not found:
                    raise InputError(f"{path}: unparsed clock: {line.strip()}")
                ports.append(found.group(1))
    if not ports:
        raise InputError(f"no create_clock in {', '.join(sdc_files)}")
    return ports


# activity of the virus run: set "::so::activity(PIN)" {TRANSITIONS_PER_SECOND HIGH_FRACTION}

def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            found = pattern.match(line)
            if not found:
                raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
    if not rates:
        raise InputError(f"{path} sets no activity")
    return rates


# parasitics: each net's total capacitance

def read_parasitics(path):
    units = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}
    scale = None
    names = {}
    totals = {}
    section = "header"
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("*D_NET "):
                words = line.split()
                if len(words) != 3:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                net = names.get(words[1], words[1])
                totals[plain(net)] = float(words[2])
                section = "nets"
                continue
            if section == "nets":
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                if len(words) != 3 or words[2] not in units:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                scale = float(words[1]) * units[words[2]]
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif section == "names" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
            elif words[0] == "*PORTS":
                section = "ports"
            elif section == "ports" and len(words) == 2 and words[1] in ("I", "O", "B"):
                continue
            elif words[0].startswith("*") and section != "names":
                section = "header"
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if scale is None:
        raise InputError(f"{path} has no *C_UNIT")
    if not totals:
        raise InputError(f"{path} has no *D_NET")
    return {net: value * scale for net, value in totals.items()}, scale


# routing of the DEF's regular nets

class Routing:
    def __init__(self):
        self.segments = []
        self.vias = []
        self.rule = None
        self.use = "SIGNAL"


def def_nets(path):
    inside = False
    statement = []
    with open(need(path)) as source:
        for line in source:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                if statement:
                    raise InputError(f"{path}: NETS ends inside a statement")
                return
            for word in line.split():
                if word == ";":
                    if len(statement) < 2 or statement[0] != "-":
                        raise InputError(f"{path}: unparsed statement in NETS: {' '.join(statement[:6])}")
                    yield statement[1], statement[2:]
                    statement = []
                else:
                    statement.append(word)
    raise InputError(f"{path} has no complete NETS section")


def parse_net(name, tokens, via_layers):
    routing = Routing()
    wires = []
    position = 0

    # connections
    while position < len(tokens) and tokens[position] == "(":
        closing = tokens.index(")", position)
        position = closing + 1

    # properties and wiring
    while position < len(tokens):
        if tokens[position] != "+":
            raise InputError(f"net {name}: unparsed word {tokens[position]}")
        keyword = tokens[position + 1]
        position += 2
        if keyword == "USE":
            routing.use = tokens[position]
            position += 1
        elif keyword == "NONDEFAULTRULE":
            routing.rule = tokens[position]
            position += 1
        elif keyword in ("SOURCE", "WEIGHT"):
            position += 1
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            start = position
            while position < len(tokens) and tokens[position] != "+":
                position += 1
            wires.append(tokens[start:position])
        else:
            raise InputError(f"net {name}: unparsed keyword + {keyword}")

    for wire in wires:
        parse_wire(name, wire, via_layers, routing)
    return routing


def parse_wire(name, tokens, via_layers, routing):
    position = 0
    while position < len(tokens):
        if tokens[position] == "NEW":
            position += 1
        layer = tokens[position]
        position += 1
        taper = None
        point = None
        while position < len(tokens) and tokens[position] != "NEW":
            word = tokens[position]
            if word == "TAPER":
                taper = "default"
                position += 1
            elif word == "TAPERRULE":
                taper = tokens[position + 1]
                position += 2
            elif word in ("STYLE", "MASK"):
                position += 2
            elif word == "(":
                closing = tokens.index(")", position)
                values = tokens[position + 1:closing]
                if len(values) not in (2, 3):
                    raise InputError(f"net {name}: unparsed point ( {' '.join(values)} )")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    routing.segments.append((layer, taper, point[0], point[1], x, y))
                point = (x, y)
                position = closing + 1
            elif word == "RECT":
                # a patch beside a wire or via carries no current of its own
                position += 7
            elif word == "VIRTUAL":
                point = None
                position += 5
            elif word in via_layers:
                if point is None:
                    raise InputError(f"net {name}: via {word} without a point")
                bottom, top = via_layers[word]
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    raise InputError(f"net {name}: via {word} does not touch {layer}")
                routing.vias.append((word, point[0], point[1]))
                position += 1
                if position < len(tokens) and tokens[position] in ORIENTATIONS:
                    position += 1
            else:
                raise InputError(f"net {name}: unparsed word {word}")


# layout database

class Vias:
    def __init__(self, block, tech):
        self.cuts = {}
        self.layers = {}
        self.cut_layer = {}
        self.landing = {}
        for via in list(tech.getVias()) + list(block.getVias()):
            name = via.getName()
            routing_boxes = {}
            cuts = 0
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer.getType() == "CUT":
                    cuts += 1
                    self.cut_layer[name] = layer.getName()
                else:
                    routing_boxes.setdefault(layer.getName(), []).append(box)
            if not cuts or len(routing_boxes) != 2:
                continue
            self.cuts[name] = cuts
            ordered = sorted(routing_boxes, key=lambda layer: tech.findLayer(layer).getRoutingLevel())
            self.layers[name] = tuple(ordered)
            self.landing[name] = {layer: (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                                          max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))
                                  for layer, boxes in routing_boxes.items()}


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_shapes(driver):
    shapes = []
    if isinstance(driver, odb.dbITerm):
        transform = driver.getInst().getTransform()
        for mpin in driver.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None:
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                shapes.append((box.getTechLayer().getName(), (xs[0], ys[0], xs[1], ys[1])))
    else:
        for bpin in driver.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def segment_box(segment, half):
    _, _, x1, y1, x2, y2 = segment
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def pin_via(net_name, routing, shapes, vias, widths):
    landed = []
    for name, x, y in routing.vias:
        for layer, box in shapes:
            landing = vias.landing[name].get(layer)
            if landing and overlaps((x + landing[0], y + landing[1], x + landing[2], y + landing[3]), box):
                landed.append(name)
                break
    if landed:
        layers = {vias.cut_layer[name] for name in landed}
        if len(layers) != 1:
            raise InputError(f"net {net_name}: vias of several layers ({', '.join(sorted(layers))}) on its driver pin")
        return layers.pop(), sum(vias.cuts[name] for name in landed), "on the pin"

    # where the wire leaves the pin on the pin's own layer, the vias on that
    # wire stand in for the pin via, the weakest taken with the whole current
    reached = []
    pending = []
    for segment in routing.segments:
        half = widths(segment) / 2
        box = segment_box(segment, half)
        if any(layer == segment[0] and overlaps(box, shape) for layer, shape in shapes):
            pending.append((segment[0], box))
    seen = set(pending)
    while pending:
        layer, box = pending.pop()
        reached.append((layer, box))
        for segment in routing.segments:
            if segment[0] != layer:
                continue
            other = segment_box(segment, widths(segment) / 2)
            if (layer, other) not in seen and overlaps(box, other):
                seen.add((layer, other))
                pending.append((layer, other))
    candidates = []
    for name, x, y in routing.vias:
        for layer, box in reached:
            if layer in vias.layers[name] and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                candidates.append((cut_limit(vias.cut_layer[name], vias.cuts[name]), name))
                break
    if not candidates:
        return None
    _, name = min(candidates)
    return vias.cut_layer[name], vias.cuts[name], "first via off the pin's wire"


# the screen

def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    drivers += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return drivers


def activity_key(driver):
    if isinstance(driver, odb.dbITerm):
        return plain(driver.getInst().getName()).replace("/", ".") + "." + driver.getMTerm().getName()
    return plain(driver.getName())


def driver_name(driver):
    if isinstance(driver, odb.dbITerm):
        return f"{plain(driver.getInst().getName())}/{driver.getMTerm().getName()} ({driver.getInst().getMaster().getName()})"
    return f"port {plain(driver.getName())}"


def trace_clock_nets(block, design, ports):
    clock_nets = set()
    pending = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise InputError(f"no clock port {port} in the layout")
        pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in clock_nets:
            continue
        clock_nets.add(net.getName())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            master = iterm.getInst().getMaster()
            if master.isBlock() or design.isSequential(master):
                continue
            # buffers, inverters, clock gates and muxes pass the clock on
            for output in iterm.getInst().getITerms():
                if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                    pending.append(output.getNet())
    return clock_nets


def load_design(odb_path, libraries):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    for library in libraries:
        design.evalTclString(f"read_liberty {{{library}}}")
    design.readDb(odb_path)
    return tech, design


def screen(arguments):
    started = time.time()
    name, layout, sdc_files, macro_libraries = read_configuration(arguments.config)
    folder = arguments.signoff or os.path.join("build", "signoff", name)
    spef = arguments.spef or os.path.join(folder, "parasitics", f"{SLOW_CORNER}.spef")
    activity_path = os.path.join(folder, "activity", "activity.tcl")
    odb_path = os.path.join(folder, "layout", "final.odb")
    for path in (layout, spef, activity_path, odb_path):
        need(path)
    verdict, layout_digest = check_run(folder, layout)
    frequency = clock_frequency(name)

    # libraries of the slow corner, for the loads' pin capacitance
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise InputError("FLOW_HOME and PDK_ROOT must be set")
    libraries = [os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib", f"sg13g2_stdcell_{SLOW_CORNER}.lib")]
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, need(odb_path))
    for master in sorted({inst.getMaster().getName() for inst in scratch.getChip().getBlock().getInsts()
                          if inst.getMaster().isBlock()}):
        library = macro_libraries.get(master) or os.path.join(
            pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib", f"{master}_{SLOW_CORNER}.lib")
        libraries.append(library)
    odb.dbDatabase.destroy(scratch)
    for library in libraries:
        need(library)
    session, design = load_design(odb_path, libraries)
    block = design.getBlock()
    tech = session.getDB().getTech()
    timing = openroad.Timing(design)
    corner = timing.getCorners()[0]

    capacitance, capacitance_unit = read_parasitics(spef)
    rates = read_activity(activity_path)
    ports = clock_ports(sdc_files)
    clock_nets = trace_clock_nets(block, design, ports)

    # the virus run must clock the core at the screen's rate
    port_rates = [rates.get(port) for port in ports]
    if None in port_rates:
        raise InputError(f"{activity_path} has no activity for the clock ports {', '.join(ports)}")
    if abs(max(port_rates) / (2 * frequency) - 1) > 0.01:
        raise InputError(f"the virus run clocks at {max(port_rates) / 2e6:.2f} MHz, not {frequency / 1e6:.2f} MHz")

    vias = Vias(block, tech)
    via_layers = vias.layers
    micron = block.getDefUnits()
    default_width = {layer.getName(): layer.getWidth() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    rule_width = {}
    for rule in list(block.getNonDefaultRules()) + list(tech.getNonDefaultRules()):
        for layer in tech.getLayers():
            layer_rule = rule.getLayerRule(layer) if layer.getType() == "ROUTING" else None
            if layer_rule is not None:
                rule_width[(rule.getName(), layer.getName())] = layer_rule.getWidth()

    results = []
    skipped = {}
    failures = []
    seen = set()
    checked_masters = {}
    unmarked = []
    unjudged = 0

    def has_liberty(master):
        if master not in checked_masters:
            found = design.evalTclString(f"llength [get_lib_cells -quiet */{master}]")
            checked_masters[master] = found.strip() not in ("", "0")
        return checked_masters[master]

    for net_name, tokens in def_nets(layout):
        if net_name in seen:
            raise InputError(f"net {net_name} stands twice in {layout}")
        seen.add(net_name)
        routing = parse_net(net_name, tokens, via_layers)
        net = block.findNet(net_name)
        if net is None:
            raise InputError(f"net {net_name} of {layout} is not in {odb_path}")
        if routing.use in ("POWER", "GROUND"):
            skipped.setdefault("supply", []).append(net_name)
            continue
        pins = len(net.getITerms()) + len(net.getBTerms())
        if not routing.segments and not routing.vias:
            skipped.setdefault("unrouted", []).append(f"{plain(net_name)} ({pins} pin{'s' if pins != 1 else ''})")
            continue
        is_clock = net_name in clock_nets or routing.use == "CLOCK"
        if (net_name in clock_nets) != (routing.use == "CLOCK"):
            unmarked.append(plain(net_name))
        wire = capacitance.get(plain(net_name))
        if wire is None:
            failures.append(f"FAIL {plain(net_name)}: routed but has no parasitics in {spef}")
            unjudged += 1
            continue
        drivers = driver_of(net)
        if len(drivers) != 1:
            failures.append(f"FAIL {plain(net_name)}: routed with {len(drivers)} drivers, so it can not be judged")
            unjudged += 1
            continue
        driver = drivers[0]

        # loads at the slow corner
        load = 0.0
        for iterm in net.getITerms():
            if iterm.getIoType() == "OUTPUT":
                continue
            master = iterm.getInst().getMaster().getName()
            if not has_liberty(master):
                raise InputError(f"no slow-corner Liberty cell {master} for {plain(iterm.getInst().getName())}")
            load += timing.getPortCap(iterm, corner, timing.Max)
        total = wire + load
        current = 2 * total * VOLTS * frequency * 1e3

        def width_of(segment):
            layer, taper = segment[0], segment[1]
            rule = routing.rule if taper is None else (None if taper == "default" else taper)
            if rule is not None:
                if (rule, layer) not in rule_width:
                    raise InputError(f"net {net_name}: rule {rule} has no width on {layer}")
                return rule_width[(rule, layer)]
            return default_width[layer]

        # elements
        elements = []
        if routing.segments:
            narrowest = min(routing.segments,
                            key=lambda segment: wire_limit(segment[0], width_of(segment) / micron))
            width_um = width_of(narrowest) / micron
            elements.append((wire_limit(narrowest[0], width_um), f"{narrowest[0]} {width_um:.2f} um wire"))
        shapes = pin_shapes(driver)
        found = pin_via(net_name, routing, shapes, vias, width_of)
        if found is None and routing.vias:
            failures.append(f"FAIL {plain(net_name)}: no via or wire of its routing reaches the driver "
                            f"{driver_name(driver)}")
            unjudged += 1
            continue
        via_found = "no via"
        if found is not None:
            layer, cuts, how = found
            via_found = how
            label = f"{layer} {cuts} cut{'s' if cuts > 1 else ''}"
            if how != "on the pin":
                label += f" ({how})"
            elements.append((cut_limit(layer, cuts), label))
        limit, element = min(elements)
        use = current / limit
        results.append({
            "net": plain(net_name), "clock": is_clock, "wire": wire, "load": load, "total": total,
            "current": current, "limit": limit, "element": element, "use": use, "driver": driver,
            "element_via": via_found,
            "bar_capacitance": MARGIN * limit * 1e-3 / (2 * VOLTS * frequency),
        })

    # nets of the database that the DEF's NETS leaves out are the supply's special nets
    for net in block.getNets():
        if net.getName() in seen:
            continue
        if net.getSigType() in ("POWER", "GROUND"):
            skipped.setdefault("supply", []).append(net.getName())
        else:
            raise InputError(f"net {net.getName()} of {odb_path} is not in {layout}")
    listed = {plain(name) for name in seen}
    for net in capacitance:
        if net not in listed:
            raise InputError(f"{spef} has net {net}, which {layout} lacks")

    # toggle rate of the virus run for signal nets over the bar
    for result in results:
        result["toggle_use"] = None
        if result["use"] <= MARGIN:
            continue
        if result["clock"]:
            failures.append(f"FAIL {result['net']}: clock net, {result['current']:.3f} mA through "
                            f"{result['element']}, {100 * result['use']:.1f}% of its {result['limit']:.2f} mA "
                            f"limit (bar {100 * MARGIN:.0f}%)")
            continue
        key = activity_key(result["driver"])
        if key not in rates:
            failures.append(f"FAIL {result['net']}: over the bar at the full rate, and {activity_path} has no "
                            f"activity for its driver {key}")
            continue
        toggle_current = result["total"] * VOLTS * rates[key] * 1e3
        result["toggle_rate"] = rates[key]
        result["toggle_current"] = toggle_current
        result["toggle_use"] = toggle_current / result["limit"]
        if result["toggle_use"] > MARGIN:
            failures.append(f"FAIL {result['net']}: {toggle_current:.3f} mA at its virus toggle rate "
                            f"({rates[key]:.3g} transitions/s) through {result['element']}, "
                            f"{100 * result['toggle_use']:.1f}% of its {result['limit']:.2f} mA limit "
                            f"(bar {100 * MARGIN:.0f}%)")

    # report
    if not results:
        raise InputError(f"no net of {layout} was screened")
    ranked = sorted(results, key=lambda result: -result["use"])
    clocks = [result for result in ranked if result["clock"]]
    over = [result for result in ranked if result["use"] > MARGIN and not result["clock"]]
    lines = [
        f"signal and clock net screen of {name}",
        f"layout {layout} (sha256 {layout_digest[:12]}), sign-off run {folder} (verdict {verdict})",
        f"parasitics {spef} (C_UNIT {capacitance_unit * 1e12:g} pF), loads from the slow corner's Liberty",
        f"virus activity {activity_path} (the workload of sign-off's power check)",
        f"I = 2 C V f with V = {VOLTS} V and f = {frequency / 1e6:.2f} MHz, C = wire (parasitics) + load pins; "
        f"bar {100 * MARGIN:.0f}% of each limit (the project's margin for 125 C)",
        f"nets screened: {len(results)}, of which clock nets {len(clocks)} (traced from {', '.join(ports)})",
    ]
    if unmarked:
        lines.append(f"clock nets that the trace and the DEF's USE CLOCK do not both find, held as clock nets: "
                     f"{len(unmarked)} ({', '.join(unmarked[:8])})")
    for reason in sorted(skipped):
        names = skipped[reason]
        shown = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
        lines.append(f"nets skipped, {reason}: {len(names)} ({shown})")

    def row(result):
        return (f"  {result['net']:<44} {'clock' if result['clock'] else 'signal':<6} "
                f"{1e12 * result['total']:7.4f} {1e12 * result['wire']:7.4f} {1e12 * result['load']:7.4f} "
                f"{result['current']:7.4f} {result['limit']:6.2f} {100 * result['use']:6.1f}% "
                f"{1e12 * result['bar_capacitance']:6.3f}  {result['element']}")

    header = (f"  {'net':<44} {'kind':<6} {'C pF':>7} {'wire':>7} {'pins':>7} {'I mA':>7} {'limit':>6} "
              f"{'use':>7} {'bar pF':>6}  element")
    worst = ranked[0]
    lines.append(f"worst net: {worst['net']}, C {1e12 * worst['total']:.4f} pF, I {worst['current']:.4f} mA, "
                 f"{100 * worst['use']:.1f}% of the {worst['limit']:.2f} mA limit of its {worst['element']}, "
                 f"driven by {driver_name(worst['driver'])}")
    if clocks:
        worst_clock = clocks[0]
        lines.append(f"worst clock net: {worst_clock['net']}, C {1e12 * worst_clock['total']:.4f} pF, "
                     f"I {worst_clock['current']:.4f} mA, {100 * worst_clock['use']:.1f}% of the "
                     f"{worst_clock['limit']:.2f} mA limit of its {worst_clock['element']}, driven by "
                     f"{driver_name(worst_clock['driver'])}")
    lines.append("largest ten (bar pF: the capacitance at which the net would reach the bar)")
    lines.append(header)
    lines.extend(row(result) for result in ranked[:10])
    lines.append("largest clock nets")
    lines.append(header)
    lines.extend(row(result) for result in clocks[:5])
    if arguments.show:
        lines.append("nets asked for")
        lines.append(header)
        by_name = {result["net"]: result for result in results}
        for wanted in arguments.show:
            if wanted not in by_name:
                raise InputError(f"net {wanted} was not screened")
            lines.append(row(by_name[wanted]))
    found_by = {}
    for result in results:
        how = "first via off the pin's wire" if "first via" in result["element_via"] else result["element_via"]
        found_by[how] = found_by.get(how, 0) + 1
    lines.append("driver pin vias: " + ", ".join(f"{how} {count}" for how, count in sorted(found_by.items())))
    lines.append(f"signal nets over the bar at the full rate: {len(over)}")
    for result in over:
        toggle = result.get("toggle_use")
        toggle_text = "no activity" if toggle is None else (
            f"{result['toggle_current']:.4f} mA ({100 * toggle:.1f}%) at its toggle rate of "
            f"{result['toggle_rate']:.3g} transitions/s")
        lines.append(f"  {result['net']}: {result['current']:.4f} mA ({100 * result['use']:.1f}%) at the full rate, "
                     f"{toggle_text}, {result['element']}")
    lines.extend(failures)
    seconds = time.time() - started
    lines.append(f"run time {seconds:.0f} s")
    lines.append(f"{'FAIL' if failures else 'PASS'} signal em {name}: {len(failures)} failing of "
                 f"{len(results) + unjudged} routed signal and clock nets")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text)
    return 1 if failures else 0


def raise_capacitance(arguments):
    names = {}
    target = None
    section = None
    inside = False
    changed = 0
    with open(need(arguments.spef)) as source, open(arguments.out, "w") as copy:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*") and not words[0][1:].isdigit():
                section = words[0]
            if section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = plain(words[1])
            if section == "*D_NET":
                inside = plain(names.get(words[1], words[1])) == arguments.net
                if inside:
                    target = float(words[2])
                    line = f"*D_NET {words[1]} {target * arguments.factor:g}\n"
                    changed += 1
            elif inside and section == "*CAP" and len(words) in (3, 4) and words[0].isdigit():
                words[-1] = f"{float(words[-1]) * arguments.factor:g}"
                line = " ".join(words) + "\n"
            copy.write(line)
    if changed != 1:
        raise InputError(f"{arguments.spef} has no net {arguments.net}")
    print(f"{arguments.net}: {target:g} raised to {target * arguments.factor:g} (SPEF units) in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("screen")
    run.add_argument("--config", required=True, help="the sign-off configuration, signoff/NAME.toml")
    run.add_argument("--signoff", help="the sign-off run's folder, build/signoff/NAME by default")
    run.add_argument("--spef", help="the slow corner's parasitics, the run's own by default")
    run.add_argument("--out")
    run.add_argument("--show", action="append", help="a net whose figures to print as well")
    copy = commands.add_parser("raise")
    copy.add_argument("--spef", required=True)
    copy.add_argument("--net", required=True)
    copy.add_argument("--factor", type=float, required=True)
    copy.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "screen" and arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        status = screen(arguments) if arguments.command == "screen" else raise_capacitance(arguments)
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        subject = pathlib.Path(arguments.config).stem if arguments.command == "screen" else "copy"
        print(f"FAIL signal em {subject}: {error}")
        status = 1
    sys.exit(status)


main()

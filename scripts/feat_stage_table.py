#!/usr/bin/env python3
"""Connection table of the release 1.5 change, derived from a routed top.

The output stage at the feature pins loads while feat_ready is high or
feat_valid is low. The table puts that load at the root of the net that
feat_ready's port buffer drives: every sink of that net moves to the
load's output, and the port side keeps only the load's input. With a
buffer at the port, the load is or2_2(port net, inv_2(feat_valid)); with
an inverter at the port, whose net carries feat_ready low, it is its
complement and2_2(port net, feat_valid), one cell. feat_valid is the Q
of u_feat_merge's feat_valid register.

REVISION bit 0 at address 0x05 joins the bit's read data on the top's own
side of the read OR: the named pin takes or2_2(its old net, read of 0x05),
where the read of 0x05 is one named net or and2_2 of two. Before the
table is written, the read's terms are evaluated with the cells'
functions over the ring frame's address field, and must be high for
address 0x05 only.

Each group of cells comes from the nearest spare cluster that still has
them free: not in an earlier table, every input on a tie cell, every
output open.
"""

import argparse
import random
import re
import sys

OUTPUTS = ("X", "Y", "Q", "Q_N", "L_LO", "L_HI")
INSTANCE = re.compile(r"\n\s*(sg13g2_\w+|RM_\w+|tse_stripe)\s+(\\?\S+)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.nets = {}
        for master, name, body in INSTANCE.findall(text):
            name = plain(name)
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                self.nets.setdefault(net, []).append((name, pin))
        if not self.cells:
            sys.exit(f"no cells read from {path}")

    def driver(self, net):
        found = [(name, pin) for name, pin in self.nets.get(net, []) if pin in OUTPUTS]
        return found[0] if len(found) == 1 else None

    def sinks(self, net):
        return sorted((name, pin) for name, pin in self.nets.get(net, []) if pin not in OUTPUTS)

    def on_tie(self, net):
        driver = self.driver(net)
        return driver is not None and self.cells[driver[0]][0] == "sg13g2_tielo"


def places(path):
    units = 1000.0
    result = {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                result[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not result:
        sys.exit(f"no placed components read from {path}")
    return result


def used_instances(paths):
    used = set()
    for path in paths:
        for line in open(path):
            text = line.strip()
            if text and not text.startswith("#") and not text.startswith("instance,"):
                used.add(text.split(",")[0])
    return used


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            # registers and latches end a cone: their outputs are state
            if function and "IQ" not in function.group(1):
                functions.setdefault(match.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def evaluate(expression, values):
    tokens = re.findall(r"\w+|[!*+^()]", expression)
    position = [0]

    def primary():
        token = tokens[position[0]]
        position[0] += 1
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = either()
            position[0] += 1
            return value
        if token in ("0", "1"):
            return int(token)
        return values[token]

    def both():
        value = primary()
        while position[0] < len(tokens) and tokens[position[0]] == "*":
            position[0] += 1
            value &= primary()
        return value

    def differ():
        value = both()
        while position[0] < len(tokens) and tokens[position[0]] == "^":
            position[0] += 1
            value ^= both()
        return value

    def either():
        value = differ()
        while position[0] < len(tokens) and tokens[position[0]] == "+":
            position[0] += 1
            value |= differ()
        return value

    return either()


def net_value(netlist, functions, net, values):
    if net in values:
        return values[net]
    driver = netlist.driver(net)
    master = netlist.cells[driver[0]][0] if driver else None
    if driver is None or master not in functions or driver[1] not in functions[master]:
        values[net] = random.getrandbits(1)
        return values[net]
    pins = netlist.cells[driver[0]][1]
    inputs = {pin: net_value(netlist, functions, other, values) for pin, other in pins.items() if pin not in OUTPUTS}
    values[net] = evaluate(functions[master][driver[1]], inputs)
    return values[net]


def check_read(netlist, functions, terms, frame, address, trials=4000):
    """The terms' AND is high only for the frame's address field at address, and is high there
    for some values of the other state that it reads (the read strobe and target, where it
    takes them)."""
    random.seed(1)
    bits = [f"{frame}[{bit}]" for bit in range(16, 24)]
    misses = []
    high = 0
    for trial in range(trials):
        field = address if trial % 2 else random.randrange(256)
        if trial % 4 == 3:
            field = address ^ (1 << random.randrange(8))
        values = {bit: (field >> index) & 1 for index, bit in enumerate(bits)}
        value = all(net_value(netlist, functions, term, values) for term in terms)
        if value and field != address:
            misses.append(field)
        high += value and field == address
    return high, misses


class Spares:
    def __init__(self, netlist, where, used):
        self.netlist = netlist
        self.where = where
        self.clusters = {}
        for name, (master, pins) in netlist.cells.items():
            match = SPARE.match(name)
            if not match or name in used or name not in where:
                continue
            inputs = [net for pin, net in pins.items() if pin not in OUTPUTS]
            outputs = [net for pin, net in pins.items() if pin in OUTPUTS]
            if not all(netlist.on_tie(net) for net in inputs):
                continue
            if any(netlist.sinks(net) for net in outputs):
                continue
            self.clusters.setdefault(match.group(1), []).append((name, master))

    def take(self, masters, near):
        """The nearest cluster with a free cell of each master, by the first cell's distance."""
        best = None
        for cluster, cells in self.clusters.items():
            chosen = []
            pool = list(cells)
            for master in masters:
                found = sorted((name for name, kind in pool if kind == master), key=lambda name: int(name.rsplit("_", 1)[1]))
                if not found:
                    break
                chosen.append(found[0])
                pool = [cell for cell in pool if cell[0] != found[0]]
            if len(chosen) != len(masters):
                continue
            x, y = self.where[chosen[0]]
            distance = abs(x - near[0]) + abs(y - near[1])
            if best is None or distance < best[0]:
                best = (distance, cluster, chosen)
        if best is None:
            sys.exit(f"no spare cluster has free {', '.join(masters)}")
        distance, cluster, chosen = best
        self.clusters[cluster] = [cell for cell in self.clusters[cluster] if cell[0] not in chosen]
        return cluster, chosen, distance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the start")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start")
    parser.add_argument("--liberty", required=True, help="the cells' functions")
    parser.add_argument("--used", nargs="*", default=[], help="tables of spares that an earlier change uses")
    parser.add_argument("--revision-pin", required=True, help="instance/pin that carries REVISION bit 0 on the top's side")
    parser.add_argument("--revision-read", required=True, nargs="+", help="net or two nets whose AND is the read of 0x05")
    parser.add_argument("--frame", default="u_ring.frame")
    parser.add_argument("--load-near", choices=["port", "sinks"], default="port",
                        help="the load's cluster: nearest the port buffer, or the sinks that the cut moves")
    parser.add_argument("--inverter-near", choices=["load", "register"], default="load",
                        help="feat_valid's inverter: in the load's cluster, or nearest feat_valid's register")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--start", required=True, help="name of the start in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    where = places(args.def_file)
    functions = liberty_functions(args.liberty)
    spares = Spares(netlist, where, used_instances(args.used))

    def at(name):
        x, y = where[name]
        return f"({x:.1f}, {y:.1f}) um"

    rows = []
    notes = []

    # the port buffer and its net
    port_sinks = netlist.sinks("feat_ready")
    if len(port_sinks) != 1:
        sys.exit(f"feat_ready has {len(port_sinks)} sinks, not one port buffer")
    port_buffer = port_sinks[0][0]
    master, pins = netlist.cells[port_buffer]
    function = functions.get(master, {})
    output = "X" if "X" in pins else "Y"
    root = pins[output]
    inverting = function.get(output, "").replace(" ", "") in ("!A", "!(A)")
    if not inverting and function.get(output, "").replace(" ", "") != "A":
        sys.exit(f"port buffer {port_buffer} ({master}) is neither a buffer nor an inverter")
    moved = netlist.sinks(root)
    registers = [name for name in netlist.cells if re.fullmatch(r"u_feat_merge\.feat_valid\$_DFF\w*", name)]
    if len(registers) != 1:
        sys.exit(f"{len(registers)} feat_valid registers in u_feat_merge")
    valid = netlist.cells[registers[0]][1]["Q"]

    # the load beside the port buffer, as planned, or beside the sinks that
    # the cut moves (their centre), where the port buffer's net is long
    if args.load_near == "port":
        near = where[port_buffer]
        placed = f"the port buffer"
    else:
        points = [where[name] for name, pin in moved]
        near = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        placed = f"the centre of the moved sinks ({near[0]:.1f}, {near[1]:.1f}) um"
    if inverting:
        cluster, (gate,), distance = spares.take(["sg13g2_and2_2"], near)
        load = "feat_load_n"
        notes += [
            f"load: port inverter {port_buffer} ({master}) at {at(port_buffer)} drives {root}, feat_ready low;",
            f"its complement and2_2 {gate} of cluster {cluster}, {distance:.0f} um from {placed}, takes it and",
            f"feat_valid ({valid}, Q of {registers[0]} at {at(registers[0])}): low while feat_ready is high or",
            "feat_valid low",
        ]
        rows += [(gate, "A", root, "logic"), (gate, "B", valid, "logic"), (gate, "X", load, "logic")]
    else:
        if args.inverter_near == "load":
            cluster, (gate, inverter), distance = spares.take(["sg13g2_or2_2", "sg13g2_inv_2"], near)
            inverter_cluster, inverter_distance = cluster, 0.0
        else:
            cluster, (gate,), distance = spares.take(["sg13g2_or2_2"], near)
            inverter_cluster, (inverter,), inverter_distance = spares.take(["sg13g2_inv_2"], where[registers[0]])
        load = "feat_load"
        notes += [
            f"load: port buffer {port_buffer} ({master}) at {at(port_buffer)} drives {root}, feat_ready;",
            f"or2_2 {gate} of cluster {cluster}, {distance:.0f} um from {placed}, takes it and feat_valid low",
            f"through inv_2 {inverter} of cluster {inverter_cluster}, {inverter_distance:.0f} um from "
            f"{'the load' if args.inverter_near == 'load' else 'the register'}, on {valid},",
            f"Q of {registers[0]} at {at(registers[0])}",
        ]
        rows += [(inverter, "A", valid, "logic"), (inverter, "Y", "feat_valid_n", "logic"),
                 (gate, "A", root, "logic"), (gate, "B", "feat_valid_n", "logic"), (gate, "X", load, "logic")]
    notes.append(f"the cut moves all {len(moved)} sinks of {root} to {load}:")
    for name, pin in moved:
        notes.append(f"  {name}/{pin} ({netlist.cells[name][0]}) at {at(name)}")
        rows.append((name, pin, load, "rewire"))

    # REVISION bit 0
    instance, pin = args.revision_pin.split("/")
    if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
        sys.exit(f"no pin {args.revision_pin}")
    old = netlist.cells[instance][1][pin]
    for term in args.revision_read:
        if netlist.driver(term) is None:
            sys.exit(f"read term {term} has no single driver")
    high, misses = check_read(netlist, functions, args.revision_read, args.frame, 0x05)
    if misses or not high:
        sys.exit(f"the AND of {' '.join(args.revision_read)} is not a read of 0x05: high at {len(misses)} other "
                 f"addresses{f', first {misses[0]:#04x}' if misses else ''}, {high} times at 0x05")
    notes.append(f"REVISION bit 0: {args.revision_pin} ({netlist.cells[instance][0]}) at {at(instance)} on {old};")
    notes.append(f"the AND of {', '.join(args.revision_read)} is high for address 0x05 of {args.frame}[23:16] "
                 f"only (4000 evaluations of the cells' functions from random state, high {high} times at 0x05)")
    if len(args.revision_read) == 1:
        cluster, (join,), distance = spares.take(["sg13g2_or2_2"], where[instance])
        read = args.revision_read[0]
    else:
        cluster, (join, both), distance = spares.take(["sg13g2_or2_2", "sg13g2_and2_2"], where[instance])
        read = "revision_read"
        rows += [(both, "A", args.revision_read[0], "logic"), (both, "B", args.revision_read[1], "logic"),
                 (both, "X", read, "logic")]
    notes.append(f"or2_2 {join} of cluster {cluster}, {distance:.0f} um away, joins it with the read of 0x05")
    rows += [(join, "A", old, "logic"), (join, "B", read, "logic"), (join, "X", "revision_bit_0", "logic"),
             (instance, pin, "revision_bit_0", "rewire")]

    with open(args.out, "w") as table:
        table.write(f"# Release 1.5 in metal at {args.grade}: the feature output that loads while empty and\n")
        table.write(f"# REVISION 0x0003, on the spare cells of {args.start}. Generated by\n")
        table.write("# scripts/feat_stage_table.py from the start's routed netlist and DEF; do not edit.\n")
        table.write("# Each row connects one pin to a net after the change; nets that the start lacks are new.\n")
        for note in notes:
            table.write(f"# {note}\n")
        table.write("instance,pin,net,use,rtl\n")
        for name, pin_name, net, use in rows:
            table.write(f"{name},{pin_name},{net},{use},\n")
    print("\n".join(notes))
    print(f"{len(rows)} rows, {len({row[0] for row in rows if row[0].startswith('spare_')})} spares, in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter

from scan_chains import BUFFER, INVERTER, Tracer, is_spare, parse, scan_inputs
from spare_table import read_table

NAME = re.compile(r"^spare_(\d{2})_([a-z0-9]+)_(\d+)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
SHOWN = 10

# cells of a cluster: master, count, inputs tied low
LOGIC = {
    "inv": (r"sg13g2_inv_\d+", 2, ["A"]),
    "nand2": (r"sg13g2_nand2_\d+", 2, ["A", "B"]),
    "nor2": (r"sg13g2_nor2_\d+", 2, ["A", "B"]),
    "and2": (r"sg13g2_and2_\d+", 1, ["A", "B"]),
    "or2": (r"sg13g2_or2_\d+", 1, ["A", "B"]),
    "xor2": (r"sg13g2_xor2_\d+", 1, ["A", "B"]),
    "mux2": (r"sg13g2_mux2_\d+", 1, ["A0", "A1", "S"]),
    "a21oi": (r"sg13g2_a21oi_\d+", 1, ["A1", "A2", "B1"]),
    "o21ai": (r"sg13g2_o21ai_\d+", 1, ["A1", "A2", "B1"]),
    "buf": (r"sg13g2_buf_\d+", 1, ["A"]),
    "flop": (r"sg13g2_sdfrbpq_\d+", 2, ["D", "SCD", "SCE", "RESET_B"]),
}
OUTPUTS = {"inv": "Y", "nand2": "Y", "nor2": "Y", "and2": "X", "or2": "X", "xor2": "X", "mux2": "X",
           "a21oi": "Y", "o21ai": "Y", "buf": "X", "flop": "Q"}
USE_KINDS = {
    "register": {"flop"},
    "buffer": {"buf", "inv"},
    "hold": {"buf", "inv"},
    "logic": set(LOGIC) - {"flop"},
}
TIE_MASTER = "sg13g2_tielo"
CLOCK_MASTER = re.compile(r"^sg13g2_buf_\d+$")


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = Counter()

    def fail(self, kind, text):
        self.failures[kind] += 1
        if self.failures[kind] <= SHOWN:
            print(f"FAIL {self.level}: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", help="name in the messages, the top by default")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--used", help="connection table of the spares that a metal-only change uses")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its blocks")
    arguments = parser.parse_args()

    for path in arguments.netlists:
        if not os.path.isfile(path):
            print(f"FAIL spare check {arguments.level or arguments.top}: {path} is missing")
            return 1
    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        raise SystemExit(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    top = modules[arguments.top]
    level = arguments.level or top.name
    report = Report(level)

    # drivers and tie nets of the level's own cells
    drivers = {}
    tie_loads = {}
    for cell, name, pins in top.instances:
        if cell in modules:
            continue
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS and len(bits) == 1:
                drivers[top.find(bits[0])] = (cell, name, pin, pins)
        if cell == TIE_MASTER and len(pins.get("L_LO", [])) == 1:
            tie_loads[top.find(pins["L_LO"][0])] = 0
    clocks = {top.find(port): port for port in arguments.clocks if port in top.inputs}
    if not clocks:
        raise SystemExit(f"{top.name} has none of the clock ports {' '.join(arguments.clocks)}")

    # inventory by name
    clusters = {}
    spare_cells = []
    for cell, name, pins in top.instances:
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match:
            report.fail("name", f"{name} ({cell}) is not named spare_<cluster>_<cell>_<index>")
            continue
        cluster, kind, index = match.group(1), match.group(2), int(match.group(3))
        members = clusters.setdefault(cluster, {})
        members[f"{kind}_{index}"] = cell
        if kind in LOGIC:
            pattern, count, _ = LOGIC[kind]
            if index >= count:
                report.fail("name", f"{name}: cluster {cluster} holds {count} {kind} cells")
            elif not re.fullmatch(pattern, cell):
                report.fail("master", f"{name} is {cell}, not {pattern}")
        elif kind == "tie":
            if cell != TIE_MASTER:
                report.fail("master", f"{name} is {cell}, not {TIE_MASTER}")
        elif kind == "clock":
            if not CLOCK_MASTER.match(cell):
                report.fail("master", f"{name} ({cell}) is no buffer of the cluster's clock")
        else:
            report.fail("name", f"{name} ({cell}) is no cell of a cluster")
        spare_cells.append((cell, name, pins, kind))

    for cluster, members in sorted(clusters.items()):
        missing = [f"{kind}_{index}" for kind, (_, count, _) in LOGIC.items() for index in range(count)
                   if f"{kind}_{index}" not in members]
        if missing:
            report.fail("cluster", f"cluster {cluster} lacks {' '.join(missing)}")
        buffers = sorted(int(member[6:]) for member in members if member.startswith("clock_"))
        if buffers != list(range(len(buffers))):
            report.fail("name", f"cluster {cluster} has clock buffers {buffers}, not numbered from 0 in a row")

    # The connection table: each row's pin on its net in the netlist, and
    # each used spare of a kind that serves its use. Pins that the table
    # lists are taken out of the tie check below.
    table = read_table(arguments.used) if arguments.used else None
    listed = set()
    used = {}
    if table:
        for error in table.errors:
            report.fail("table", error)
        cells = {name: (cell, pins) for cell, name, pins in top.instances if cell not in modules}
        spare_kinds = {name: kind for _, name, _, kind in spare_cells}
        nets = {top.find(port) for port in top.inputs | top.outputs}
        for _, _, pins in top.instances:
            nets.update(top.find(bit) for bits in pins.values() for bit in bits)
        used = {name: use for name, use in table.uses.items() if name in spare_kinds}
        matched = 0
        for number, instance, pin, net, use, _ in table.rows:
            where = f"{table.path}:{number}"
            if instance not in cells:
                report.fail("table", f"{where}: {instance} is no cell of {top.name}")
                continue
            cell, pins = cells[instance]
            if use != "rewire":
                if instance not in spare_kinds:
                    report.fail("table", f"{where}: {instance} ({cell}) is no cell of a cluster")
                    continue
                kind = spare_kinds[instance]
                if kind not in USE_KINDS[use]:
                    report.fail("table", f"{where}: {instance} ({cell}) cannot serve as {use}")
                    continue
                known = LOGIC[kind][2] + [OUTPUTS[kind]] + (["CLK"] if kind == "flop" else [])
                if pin not in known:
                    report.fail("table", f"{where}: {instance} ({cell}) has no pin {pin}")
                    continue
                listed.add((instance, pin))
            if top.find(net) not in nets:
                report.fail("table", f"{where}: there is no net {net} in {top.name}")
                continue
            bits = pins.get(pin, [])
            if len(bits) != 1:
                report.fail("table", f"{where}: {instance}/{pin} is open in the netlist, not on {net}")
            elif top.find(bits[0]) != top.find(net):
                report.fail("table", f"{where}: {instance}/{pin} is on {bits[0]} in the netlist, not on {net}")
            else:
                matched += 1

        # A spare output that drives anything, or a spare tie cell that ties
        # a cell other than a spare, is a use that the table lacks.
        sinks = {}
        for cell, name, pins in top.instances:
            for bits in pins.values():
                for bit in bits:
                    sinks.setdefault(top.find(bit), []).append(name)
        outputs = {top.find(port) for port in top.outputs}
        for cell, name, pins, kind in spare_cells:
            if kind in OUTPUTS and (name, OUTPUTS[kind]) not in listed:
                bits = pins.get(OUTPUTS[kind], [])
                if len(bits) == 1 and (len(sinks.get(top.find(bits[0]), [])) > 1 or top.find(bits[0]) in outputs):
                    report.fail("output", f"{name}/{OUTPUTS[kind]} drives {bits[0]}, which the table does not list")
            if kind == "tie" and len(pins.get("L_LO", [])) == 1:
                for load in sinks.get(top.find(pins["L_LO"][0]), []):
                    if not load.startswith("spare_"):
                        report.fail("output", f"{name} ties {load}, which is no spare")

    # every gate input and every register's D, SCD, SCE and RESET_B on a tie
    # cell, but for the pins that the table lists
    tied = inputs = 0
    for cell, name, pins, kind in spare_cells:
        if kind not in LOGIC:
            continue
        for pin in LOGIC[kind][2]:
            if (name, pin) in listed:
                continue
            inputs += 1
            bits = pins.get(pin, [])
            if len(bits) != 1:
                report.fail("tie", f"{name}/{pin} is open")
                continue
            net = top.find(bits[0])
            if net in tie_loads:
                tied += 1
                tie_loads[net] += 1
                continue
            driver = drivers.get(net)
            source = f"{driver[1]}/{driver[2]} ({driver[0]})" if driver else "no cell of this level"
            report.fail("tie", f"{name}/{pin} is on {bits[0]}, driven by {source}, not by a tie cell")

    # every spare register's CLK traced back through buffers, inverters and
    # clock gates to a clock port
    roots = Counter()
    spare_leaves = 0
    registers = [entry for entry in spare_cells if entry[3] == "flop"]
    for cell, name, pins, kind in registers:
        bits = pins.get("CLK", [])
        if len(bits) != 1:
            report.fail("clock", f"{name}/CLK is open")
            continue
        net = top.find(bits[0])
        leaf = NAME.match(drivers[net][1]) if net in drivers else None
        if leaf and leaf.group(2) == "clock":
            spare_leaves += 1
        steps = 0
        while net not in clocks:
            driver = drivers.get(net)
            if driver is None:
                report.fail("clock", f"{name}/CLK on {bits[0]} reaches {net}, which no cell of this level drives")
                break
            driver_cell, driver_name, _, driver_pins = driver
            if BUFFER.match(driver_cell) and "A" in driver_pins:
                source = driver_pins["A"]
            elif INVERTER.match(driver_cell) and "A" in driver_pins:
                source = driver_pins["A"]
            elif CLOCK_GATE.match(driver_cell) and "CLK" in driver_pins:
                source = driver_pins["CLK"]
            else:
                report.fail("clock", f"{name}/CLK on {bits[0]} reaches {driver_name} ({driver_cell}), "
                                     f"which is no buffer, inverter or clock gate")
                break
            steps += 1
            if len(source) != 1 or steps > 64:
                report.fail("clock", f"{name}/CLK on {bits[0]} is lost at {driver_name}")
                break
            net = top.find(source[0])
        else:
            roots[clocks[net]] += 1

    # chains: each functional register on exactly one, no spare register on any
    tracer = Tracer(modules)
    chained = set()
    chains = scan_inputs(top)
    if not chains:
        report.fail("chain", f"{top.name} has no scan inputs")
    for port in chains:
        try:
            _, flops, _ = tracer.trace(top, port, "")
        except SystemExit as error:
            report.fail("chain", str(error))
            continue
        repeated = chained.intersection(flops)
        if repeated:
            report.fail("chain", f"the chain from {port} repeats {sorted(repeated)[0]}")
        chained.update(flops)
    all_flops = list(tracer.flop_names(top))
    spare_flops = [flop for flop in all_flops if is_spare(flop) and flop not in used]
    for flop in spare_flops:
        if flop in chained:
            report.fail("chain", f"{'unused ' if table else ''}spare register {flop} is on a chain")
    outside = [flop for flop in all_flops if not is_spare(flop) and flop not in chained]
    for flop in outside:
        report.fail("chain", f"register {flop} is on no chain and is no spare")
    for flop in sorted(flop for flop in used if flop in all_flops):
        if flop not in chained:
            report.fail("chain", f"used spare register {flop} is on no chain")

    # counts
    kinds = Counter(kind for _, _, _, kind in spare_cells)
    logic = sum(count for kind, count in kinds.items() if kind in LOGIC)
    print(f"spare cells {level}: {len(spare_cells)} in {len(clusters)} clusters, {logic} logic cells, "
          f"{kinds['tie']} tie cells, {kinds['clock']} clock leaf buffers")
    masters = Counter(cell for cell, _, _, _ in spare_cells)
    if masters:
        print("  " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    if table:
        uses = Counter(used.values())
        print(f"used spares {level}: {len(used)} of {len(spare_cells)} in {table.path} "
              f"({', '.join(f'{count} {use}' for use, count in sorted(uses.items())) or 'none'}), "
              f"{matched} of {len(table.rows)} rows as the netlist has them")
    busiest = max(tie_loads.values(), default=0)
    print(f"tied inputs: {tied} of {inputs} on tie cells, at most {busiest} on one tie cell")
    clocked = sum(roots.values())
    print(f"spare registers: {clocked} of {len(registers)} on the clock tree "
          f"({', '.join(f'{count} from {port}' for port, count in sorted(roots.items())) or 'none'}), "
          f"{spare_leaves} of them on spare leaf buffers")
    print(f"chains: {len(chained) - sum(1 for flop in spare_flops if flop in chained)} of "
          f"{len(all_flops) - len(spare_flops)} functional registers on {len(chains)} chains")
    if table:
        used_registers = sum(1 for flop in all_flops if flop in used)
        print(f"spare registers taken out of the chains' count: {len(spare_flops)} unused "
              f"({len(registers) - used_registers} at this level), as they belong to no chain, "
              f"and {used_registers} used ones counted as functional")
    else:
        print(f"spare registers taken out of the chains' count: {len(spare_flops)} "
              f"({len(registers)} at this level), as they belong to no chain")
    for kind, count in sorted(report.failures.items()):
        if count > SHOWN:
            print(f"FAIL {level}: {count - SHOWN} more of kind {kind}")

    if not spare_cells:
        report.fail("none", f"no spare_ cells in {top.name}")
    if report.failures:
        print(f"FAIL spare check {level}: {sum(report.failures.values())} faults "
              f"({', '.join(f'{kind} {count}' for kind, count in sorted(report.failures.items()))})")
        return 1
    print(f"PASS spare check {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import re
import sys

from spare_table import read_table

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
OTHER_FLOP = re.compile(r"^sg13g2_(df|dl[hl])\w+$")
SPARE = re.compile(r"^spare_\d+_")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.alias = {}

    def find(self, bit):
        while self.alias.get(bit, bit) != bit:
            self.alias[bit] = self.alias.get(self.alias[bit], self.alias[bit])
            bit = self.alias[bit]
        return bit

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            stream = list(tokens(source.read()))
        position = 0
        module = None

        def take(expected=None):
            nonlocal position
            token = stream[position]
            if expected is not None and token != expected:
                raise SystemExit(f"{path}: expected {expected!r}, found {token!r}")
            position += 1
            return token

        def expression():
            if stream[position] == "{":
                take("{")
                result = []
                while True:
                    result += expression()
                    if take() == "}":
                        return result
            token = take()
            if "'" in token:
                return ["constant"] * int(token.split("'")[0])
            if stream[position] == "[":
                take("[")
                high = int(take())
                if stream[position] == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{token}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{token}[{high}]"]
            return module.bits(token)

        while position < len(stream):
            token = take()
            if token == "module":
                module = Module(take())
                while take() != ";":
                    pass
            elif token == "endmodule":
                modules[module.name] = module
                module = None
            elif token in ("input", "output", "wire", "inout"):
                span = None
                if stream[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    span = (high, low)
                while True:
                    name = take()
                    if span:
                        module.ranges[name] = span
                    if token == "input":
                        module.inputs.update(module.bits(name))
                    elif token == "output":
                        module.outputs.update(module.bits(name))
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                for first, second in zip(left, right):
                    if second != "constant":
                        module.join(first, second)
            elif module is not None:
                cell = token
                name = take()
                take("(")
                pins = {}
                while stream[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression() if stream[position] != ")" else []
                    take(")")
                    if stream[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.sinks = {}
        self.flops = {}

    def module_sinks(self, module):
        if module.name in self.sinks:
            return self.sinks[module.name]
        sinks = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if cell in self.modules:
                    for label, bit in zip(self.modules[cell].bits(pin), bits):
                        sinks.setdefault(module.find(bit), []).append((cell, name, label, pins))
                elif len(bits) == 1:
                    sinks.setdefault(module.find(bits[0]), []).append((cell, name, pin, pins))
        self.sinks[module.name] = sinks
        return sinks

    # flip-flops of a block and its blocks: functional, then spare; used
    # spares of the level itself count as functional
    def flop_count(self, module, used=frozenset()):
        key = (module.name, used)
        if key not in self.flops:
            functional = spare = 0
            for cell, name, _ in module.instances:
                if cell in self.modules:
                    inner = self.flop_count(self.modules[cell])
                    functional += inner[0]
                    spare += inner[1]
                elif SCAN_FLOP.match(cell) or OTHER_FLOP.match(cell):
                    if SPARE.match(name) and name not in used:
                        spare += 1
                    else:
                        functional += 1
            self.flops[key] = (functional, spare)
        return self.flops[key]

    def flop_names(self, module, path=""):
        for cell, name, _ in module.instances:
            if cell in self.modules:
                yield from self.flop_names(self.modules[cell], f"{path}{name}/")
            elif SCAN_FLOP.match(cell) or OTHER_FLOP.match(cell):
                yield path + name

    # scan flip-flops, scan inputs of blocks and scan outputs that a net reaches
    # through buffers and inverters, each with its polarity
    def next_stops(self, module, start, inverted):
        sinks = self.module_sinks(module)
        stops = []
        pending = [(module.find(start), inverted)]
        seen = set()
        while pending:
            node, polarity = pending.pop()
            if node in seen:
                continue
            seen.add(node)
            for port in module.outputs:
                if port.startswith("scan_out") and module.find(port) == node:
                    stops.append(("out", port, polarity))
            for cell, name, pin, pins in sinks.get(node, []):
                if cell in self.modules and pin.startswith("scan_in"):
                    stops.append(("block", (cell, name, pin, pins), polarity))
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    stops.append(("flop", (name, pins), polarity))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((module.find(pins["X"][0]), polarity))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((module.find(pins["Y"][0]), not polarity))
        return stops

    # one chain from a scan input: the scan output it reaches, its flip-flops in
    # order and its polarity
    def trace(self, module, port, path):
        node = port
        polarity = False
        flops = []
        visited = set()
        while True:
            stops = self.next_stops(module, node, polarity)
            if len(stops) != 1:
                where = f"after {flops[-1]}" if flops else f"at {port}"
                found = ", ".join(stop_name(stop) for stop in stops) or "nothing"
                raise SystemExit(f"{path}{module.name}: chain from {port} {where} reaches {found}")
            kind, target, polarity = stops[0]
            if kind == "out":
                return target, flops, polarity
            if kind == "flop":
                name, pins = target
                if name in visited:
                    raise SystemExit(f"{path}{module.name}: chain from {port} returns to {name}")
                visited.add(name)
                flops.append(path + name)
                node = pins["Q"][0] if "Q" in pins else pins["Q_N"][0]
                polarity = polarity if "Q" in pins else not polarity
                continue
            cell, name, pin, pins = target
            inner = self.modules[cell]
            output, inner_flops, inner_polarity = self.trace(inner, pin, f"{path}{name}/")
            flops += inner_flops
            polarity ^= inner_polarity
            base = output.split("[")[0]
            node = pins[base][inner.bits(base).index(output)]


def top_flops(module):
    return {name for cell, name, _ in module.instances if SCAN_FLOP.match(cell) or OTHER_FLOP.match(cell)}


def is_spare(path):
    return bool(SPARE.match(path.rsplit("/", 1)[-1]))


def scan_inputs(module):
    return sorted((port for port in module.inputs if port.startswith("scan_in[")),
                  key=lambda port: int(port[8:-1]))


def stop_name(stop):
    kind, target, _ = stop
    if kind == "out":
        return target
    if kind == "flop":
        return target[0]
    return f"{target[1]}/{target[2]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="file for the testbench's chain plusargs")
    parser.add_argument("--used", help="connection table of the spares that a metal-only change uses")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    used = frozenset()
    table = None
    if arguments.used:
        table = read_table(arguments.used)
        for error in table.errors:
            print(f"FAIL {error}")
        if table.errors:
            return 1
        used = frozenset(table.uses)

    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        raise SystemExit(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    top = modules[arguments.top]
    tracer = Tracer(modules)
    inputs = scan_inputs(top)
    if not inputs:
        raise SystemExit(f"{top.name} has no scan inputs")

    plusargs = [f"+chains={len(inputs)}"]
    chained = set()
    failures = 0
    for port in inputs:
        chain = int(port[8:-1])
        output, flops, polarity = tracer.trace(top, port, "")
        print(f"chain {chain:2d}: {port} to {output}, {len(flops)} flip-flops, "
              f"{'inverting' if polarity else 'non-inverting'}, last {flops[-1] if flops else 'none'}")
        if output != f"scan_out[{chain}]":
            print(f"FAIL chain {chain} ends at {output}")
            failures += 1
        overlap = chained.intersection(flops)
        if overlap or len(set(flops)) != len(flops):
            print(f"FAIL chain {chain} repeats flip-flops of another chain or of itself")
            failures += 1
        chained.update(flops)
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={int(polarity)}"]

    # Spare registers are in no chain by design: their scan inputs are tied
    # low, so they are counted apart and may not turn up on a chain. A spare
    # register that a metal-only change uses is functional, and is chained.
    total, spares = tracer.flop_count(top, used)
    chained_spares = sorted(flop for flop in chained if is_spare(flop) and flop not in used)
    functional = len(chained) - len(chained_spares)
    print(f"{functional} of {total} flip-flops on {len(inputs)} chains")
    if table:
        flops = top_flops(top)
        registers = sorted(name for name in used if name in flops)
        print(f"{spares} unused spare flip-flops (spare_ cells) taken out of the count, as they belong to no chain")
        print(f"{len(registers)} used spare flip-flops counted as functional "
              f"({', '.join(registers) or 'none'}), of {len(used)} used spares in {arguments.used}")
        for name, use in sorted(table.uses.items()):
            if use == "register" and name not in flops:
                print(f"FAIL register {name} of the table is no flip-flop of {top.name}")
                failures += 1
        for name in registers:
            if name not in chained:
                print(f"FAIL used spare register {name} is on no chain")
                failures += 1
    else:
        print(f"{spares} spare flip-flops (spare_ cells) taken out of the count, as they belong to no chain")
    if chained_spares:
        print(f"FAIL {len(chained_spares)} {'unused ' if table else ''}spare flip-flops on a chain, "
              f"first {chained_spares[0]}")
        failures += 1
    if functional != total:
        print(f"FAIL {total - functional} flip-flops on no chain")
        failures += 1
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            output.write("\n".join(plusargs) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import re
import sys

OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")


def instance_span(text, pattern):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"no instance matches {pattern}")
    end = text.index(");", match.end())
    return match.start(), end + 2, match.group(0).strip()


def pin_span(text, start, end, pin):
    match = re.compile(r"\." + pin + r"\(").search(text, start, end)
    if not match:
        raise SystemExit(f"no pin {pin} in {text[start:text.index('(', start)]}")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def tie(text, pattern, pin, value, bit=None):
    start, end, header = instance_span(text, pattern)
    first, last = pin_span(text, start, end, pin)
    connection = text[first:last].strip()
    if bit is None:
        print(f"{header}: {pin} from {connection} to {value}")
        return text[:first] + value + text[last:]
    items = [item.strip() for item in connection.strip("{}").split(",")]
    index = len(items) - 1 - bit
    print(f"{header}: {pin}[{bit}] from {items[index]} to {value}")
    items[index] = value
    return text[:first] + "{" + ", ".join(items) + "}" + text[last:]


def undrive(text, port):
    escaped = re.escape(port)
    assign = re.search(r"^\s*assign\s+" + escaped + r"\s*=.*?;\n", text, re.M)
    if assign:
        print(f"removed: {assign.group(0).strip()}")
        return text[:assign.start()] + text[assign.end():]
    driver = re.search(r"\.(" + "|".join(OUTPUT_PINS) + r")\(" + escaped + r"\s*\)", text)
    if not driver:
        raise SystemExit(f"no driver of {port}")
    print(f"disconnected: {driver.group(0)}")
    return text[:driver.start()] + f".{driver.group(1)}(fault_open)" + text[driver.end():]


def main():
    parser = argparse.ArgumentParser(
        description="a copy of a netlist with one fault, to see the gate-level checks fail",
        epilog="scan-enable: the first scan flip-flop's SCE low (spare ones aside), so it captures while the chain "
               "shifts; chain-link: its SCD low, which cuts its chain; memory-bit: A_BIST_DIN[5] "
               "of the first single-port SRAM low; undriven: the output PORT without a driver")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("fault", choices=["scan-enable", "chain-link", "memory-bit", "undriven"])
    parser.add_argument("port", nargs="?")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    if arguments.fault == "scan-enable":
        text = tie(text, r"^\s*sg13g2_sdfrbpq_\d+\s+(?!spare_)\S+", "SCE", "1'b0")
    elif arguments.fault == "chain-link":
        text = tie(text, r"^\s*sg13g2_sdfrbpq_\d+\s+(?!spare_)\S+", "SCD", "1'b0")
    elif arguments.fault == "memory-bit":
        text = tie(text, r"^\s*RM_IHPSG13_1P_\w+\s+\S+", "A_BIST_DIN", "1'b0", bit=5)
    else:
        if not arguments.port:
            raise SystemExit("undriven needs a port")
        text = undrive(text, arguments.port)
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

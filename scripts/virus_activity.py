#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
STRIPES = 4
TAPS = 25
LANE_BITS = 9

# tap lanes and adder trees only
TRACE_RULES = """`verilator_config
tracing_off -scope "*"
tracing_on -scope "tse_top_tb.dut.u_stripe*.u_taps.g_bank*.u_tap_bank.g_lane*.u_lane" -levels 1
tracing_on -scope "tse_top_tb.dut.u_stripe*.u_sum" -levels 0
"""

# The dump is opened from a module bound into the testbench, so the
# testbench itself writes no file.
DUMP_MODULE = """module virus_dump;
  string path;
  initial begin
    if (!$value$plusargs("dump=%s", path)) path = "workload.vcd";
    $dumpfile(path);
    $dumpvars;
  end
endmodule
bind tse_top_tb virus_dump u_virus_dump();
"""


def build(folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "trace.vlt").write_text(TRACE_RULES)
    (folder / "dump.sv").write_text(DUMP_MODULE)
    command = ["verilator", "--binary", "--timing", "--trace", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal",
               "--top-module", "tse_top_tb", str(folder / "trace.vlt"), "-f", "tb/files.f", str(folder / "dump.sv"),
               "-Mdir", str(folder / "obj"), "-o", "tse_top_tb"]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"build failed, see {folder / 'build.log'}")


def simulate(folder, test, period_ns, cases):
    vcd = folder / f"{test}.vcd"
    log_path = folder / f"{test}.log"
    command = [str(folder / "obj" / "tse_top_tb"), f"+test={test}", f"+period_ns={period_ns}", f"+dump={vcd}"]

    # the testbench reads tests/cases/TEST from where it runs
    where = ROOT
    if cases is not None:
        where = folder / "root"
        link = where / "tests" / "cases" / test
        link.parent.mkdir(parents=True, exist_ok=True)
        if link.is_symlink():
            link.unlink()
        link.symlink_to(cases.resolve())
    with open(log_path, "w") as log:
        subprocess.run(command, cwd=where, stdout=log, stderr=subprocess.STDOUT)
    return vcd, log_path


def read_figures(log_path):
    text = log_path.read_text()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if not verdicts or verdicts[-1] != "PASS" or "BENCH FAIL" in text:
        sys.exit(f"the run did not pass, see {log_path}")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M):
        figures[name] = float(value)
    for name in ("window_start_ns", "window_stop_ns", "event_rate_meps", "cycles"):
        if name not in figures:
            sys.exit(f"{log_path} has no FIGURE {name}")
    return figures


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


class Signals:
    """The dump's codes of the signals that the figures read."""

    def __init__(self):
        self.kind = {}
        self.width = {}
        self.kernels = 0
        self.product_width = 0

    def add(self, code, kind, width):
        self.kind.setdefault(code, []).append(kind)
        self.width[code] = width


def read_header(stream):
    signals = Signals()
    scope = []
    unit_ps = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            unit_ps = {"1ps": 1, "1ns": 1000}.get("".join(words[1:-1]))
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            stripe_match = re.fullmatch(r"u_stripe(\d)", scope[2]) if len(scope) > 2 else None
            if not stripe_match:
                continue
            stripe = int(stripe_match.group(1))
            path = ".".join(scope[3:])
            if path == "u_sum" and name == "tap_valid":
                signals.add(code, ("valid", stripe), width)
            elif path == "u_sum" and name == "tap_values":
                signals.add(code, ("values", stripe), width)
            elif path.endswith("u_lane") and name == "value":
                bank = int(re.search(r"g_bank\[(\d)\]", path).group(1))
                lane = int(re.search(r"g_lane\[(\d)\]", path).group(1))
                signals.add(code, ("lane", stripe, 5 * bank + lane), width)
            elif path.endswith("u_tree") and name.startswith("product["):
                kernel = int(re.search(r"g_kernel\[(\d+)\]", path).group(1))
                signals.kernels = max(signals.kernels, kernel + 1)
                signals.product_width = width
                signals.add(code, ("product", stripe, kernel, int(name[8:-1])), width)
        elif words[0] == "$enddefinitions":
            break
    if unit_ps is None:
        sys.exit("the dump has no timescale of 1ps or 1ns")
    counts = {}
    for kinds in signals.kind.values():
        for kind in kinds:
            counts[kind[0]] = counts.get(kind[0], 0) + 1
    wanted = {"valid": STRIPES, "values": STRIPES, "lane": STRIPES * TAPS, "product": STRIPES * signals.kernels * TAPS}
    if signals.kernels == 0 or counts != wanted:
        sys.exit(f"the dump holds {counts} of the signals {wanted}")
    return signals, unit_ps


class Window:
    def __init__(self, name, start_ns, stop_ns):
        self.name = name
        self.start_ns = start_ns
        self.stop_ns = stop_ns
        self.events = [0] * STRIPES
        self.nonzero_values = [0] * STRIPES
        self.changed_values = [0] * STRIPES
        self.nonzero_products = [0] * STRIPES
        self.lane_toggles = [0] * STRIPES
        self.input_toggles = [0] * STRIPES
        self.product_toggles = [0] * STRIPES
        self.distinct = [[set() for _ in range(TAPS)] for _ in range(STRIPES)]
        self.kernels = 0
        self.product_width = 0

    def holds(self, time_ns):
        return self.start_ns < time_ns <= self.stop_ns

    def figures(self, period_ns, stripes):
        cycles = (self.stop_ns - self.start_ns) / period_ns
        events = sum(self.events[stripe] for stripe in stripes)

        def total(counts):
            return sum(counts[stripe] for stripe in stripes)

        lane_bits = len(stripes) * TAPS * LANE_BITS
        product_bits = len(stripes) * self.kernels * TAPS * self.product_width
        return {
            "window": self.name,
            "start_ns": round(self.start_ns, 1),
            "stop_ns": round(self.stop_ns, 1),
            "cycles": round(cycles),
            "events": events,
            "nonzero_values": total(self.nonzero_values) / (events * TAPS),
            "changed_values": total(self.changed_values) / (events * TAPS),
            "nonzero_products": total(self.nonzero_products) / (events * TAPS * self.kernels),
            "fewest_distinct_values": min(len(self.distinct[stripe][tap]) for stripe in stripes for tap in range(TAPS)),
            "lane_toggles_per_bit_event": total(self.lane_toggles) / (lane_bits / len(stripes) * events),
            "lane_toggles_per_bit_cycle": total(self.lane_toggles) / (lane_bits * cycles),
            "input_toggles_per_bit_event": total(self.input_toggles) / (lane_bits / len(stripes) * events),
            "input_toggles_per_bit_cycle": total(self.input_toggles) / (lane_bits * cycles),
            "product_toggles_per_bit_event": total(self.product_toggles) / (product_bits / len(stripes) * events),
            "product_toggles_per_bit_cycle": total(self.product_toggles) / (product_bits * cycles),
        }


def measure(vcd, windows):
    with open(vcd) as stream:
        signals, unit_ps = read_header(stream)
        kernels = signals.kernels
        for window in windows:
            window.kernels = kernels
            window.product_width = signals.product_width
        current = {code: 0 for code in signals.kind}
        valid = [0] * STRIPES
        previous_taps = [None] * STRIPES
        products = [[[0] * TAPS for _ in range(kernels)] for _ in range(STRIPES)]
        tap_codes = {}
        for code, kinds in signals.kind.items():
            for kind in kinds:
                if kind[0] == "values":
                    tap_codes[kind[1]] = code
                if kind[0] == "product":
                    products[kind[1]][kind[2]][kind[3]] = code
        rising = []
        time_ns = 0.0
        active = []

        def sample():
            for stripe in rising:
                word = current[tap_codes[stripe]]
                taps = [signed(word >> LANE_BITS * tap & 0x1FF, LANE_BITS) for tap in range(TAPS)]
                nonzero = sum(1 for value in taps if value)
                changed = TAPS if previous_taps[stripe] is None else \
                    sum(1 for tap in range(TAPS) if taps[tap] != previous_taps[stripe][tap])
                previous_taps[stripe] = taps
                product_nonzero = sum(1 for kernel in range(kernels) for tap in range(TAPS)
                                      if current[products[stripe][kernel][tap]])
                for window in active:
                    window.events[stripe] += 1
                    window.nonzero_values[stripe] += nonzero
                    window.changed_values[stripe] += changed
                    window.nonzero_products[stripe] += product_nonzero
                    for tap, value in enumerate(taps):
                        window.distinct[stripe][tap].add(value)
            rising.clear()

        for line in stream:
            head = line[0]
            if head == "#":
                sample()
                time_ns = int(line[1:]) * unit_ps / 1000
                active = [window for window in windows if window.holds(time_ns)]
                continue
            if head == "b":
                bits, code = line[1:].split()
                value = int(bits.replace("x", "0").replace("z", "0"), 2)
            elif head in "01xz":
                code = line[1:].strip()
                value = 1 if head == "1" else 0
            else:
                continue
            kinds = signals.kind.get(code)
            if kinds is None:
                continue
            flips = bin(current[code] ^ value).count("1")
            current[code] = value
            for kind in kinds:
                stripe = kind[1]
                if kind[0] == "valid":
                    if value and not valid[stripe]:
                        rising.append(stripe)
                    valid[stripe] = value
                elif kind[0] == "lane":
                    for window in active:
                        window.lane_toggles[stripe] += flips
                elif kind[0] == "values":
                    for window in active:
                        window.input_toggles[stripe] += flips
                elif kind[0] == "product":
                    for window in active:
                        window.product_toggles[stripe] += flips
        sample()


def main():
    parser = argparse.ArgumentParser(description="surface value and toggle figures of the tap lanes and adder trees "
                                                 "in the workload run, from a dump of the RTL simulation")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "virus" / "activity",
                        help="build and dump folder")
    parser.add_argument("--test", default="workload", help="testbench run")
    parser.add_argument("--period-ns", type=float, default=6.4)
    parser.add_argument("--cases", type=pathlib.Path, help="case folder to run in place of tests/cases/TEST")
    parser.add_argument("--no-build", action="store_true", help="reuse the simulator build in the folder")
    parser.add_argument("--label", default="", help="name of the run in the output")
    arguments = parser.parse_args()

    folder = arguments.out.resolve()
    if not arguments.no_build:
        build(folder)
    elif not (folder / "obj" / "tse_top_tb").exists():
        sys.exit(f"no simulator build in {folder}")
    vcd, log_path = simulate(folder, arguments.test, arguments.period_ns, arguments.cases)
    figures = read_figures(log_path)
    run_ns = figures["cycles"] * arguments.period_ns
    windows = [Window("run", 0.0, run_ns),
               Window("marked", figures["window_start_ns"], figures["window_stop_ns"])]
    measure(vcd, windows)
    for window in windows:
        if not any(window.events):
            sys.exit(f"no event in the {window.name} window")

    results = {"label": arguments.label, "test": arguments.test, "event_rate_meps": figures["event_rate_meps"],
               "cycles": figures["cycles"], "run_ns": run_ns, "windows": []}
    for window in windows:
        for name, stripes in (("all stripes", range(STRIPES)), ("stripe 0", [0])):
            entry = window.figures(arguments.period_ns, list(stripes))
            entry["stripes"] = name
            results["windows"].append(entry)
    (folder / f"{arguments.test}_activity.json").write_text(json.dumps(results, indent=1) + "\n")

    print(f"{arguments.label or arguments.test}: event_rate_meps {figures['event_rate_meps']:.2f}, "
          f"cycles {figures['cycles']:.0f}")
    header = ("window", "stripes", "events", "nonzero v", "changed v", "distinct", "nonzero p",
              "lane/ev", "lane/clk", "input/ev", "input/clk", "prod/ev", "prod/clk")
    print("".join(f"{word:>11}" for word in header))
    for entry in results["windows"]:
        print("".join(f"{word:>11}" for word in (
            entry["window"], entry["stripes"].replace("all stripes", "all"), entry["events"],
            f"{entry['nonzero_values']:.3f}", f"{entry['changed_values']:.3f}", entry["fewest_distinct_values"],
            f"{entry['nonzero_products']:.3f}",
            f"{entry['lane_toggles_per_bit_event']:.3f}", f"{entry['lane_toggles_per_bit_cycle']:.4f}",
            f"{entry['input_toggles_per_bit_event']:.3f}", f"{entry['input_toggles_per_bit_cycle']:.4f}",
            f"{entry['product_toggles_per_bit_event']:.3f}", f"{entry['product_toggles_per_bit_cycle']:.4f}")))
    return 0


if __name__ == "__main__":
    sys.exit(main())

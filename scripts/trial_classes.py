#!/usr/bin/env python3
"""Classes the failing setup endpoints that scripts/trial_timing.tcl wrote:
count, worst slack and logic depth of each class, as a table.

A row's class comes from its start and end, in the order of CLASSES: the
first rule that matches names it. A row that no rule matches stops the
run, so that no endpoint is left out of the table unseen.

Usage: trial_classes.py TABLE.csv [TABLE.csv ...]
"""
import csv
import statistics
import sys

SRAM = "RM_IHPSG13_"
CLOCK_GATES = ("sg13g2_slgcp", "sg13g2_lgcp")


def unit(name):
    """The top unit of a hierarchical name (u_cfg of u_cfg.cycle[1])."""
    return name.split("/")[0].split(".")[0]


def is_partition(ref):
    return ref == "tse_stripe"


CLASSES = [
    ("SRAM read", lambda r: r["startpoint_ref"].startswith(SRAM)),
    ("SRAM write", lambda r: r["endpoint_ref"].startswith(SRAM)),
    ("feat_ready", lambda r: r["startpoint"] == "feat_ready"),
    ("clock-gate enables", lambda r: r["endpoint_ref"].startswith(CLOCK_GATES)),
    # the register bus: u_cfg and the partitions' bus pins at the top
    ("register bus", lambda r: (is_partition(r["startpoint_ref"]) and "/cfg_" in r["startpoint"])
     or (is_partition(r["endpoint_ref"]) and "/cfg_" in r["endpoint"])
     or (unit(r["endpoint"]) == "u_cfg" and unit(r["startpoint"]) in ("u_cfg", "u_ring"))),
    ("boundary", lambda r: r["startpoint_ref"] == "port" or r["endpoint_ref"] == "port"
     or is_partition(r["startpoint_ref"]) or is_partition(r["endpoint_ref"])),
    ("BIST signature", lambda r: unit(r["endpoint"]) == "u_bist"),
    ("tap lanes", lambda r: unit(r["endpoint"]) == "u_taps"),
    ("adder trees", lambda r: unit(r["endpoint"]) == "u_sum"),
    ("state update", lambda r: unit(r["endpoint"]) == "u_state"),
    ("slot to surface ports", lambda r: unit(r["startpoint"]) == "u_in" and unit(r["endpoint"]) == "u_surface"),
    ("slot scheduler", lambda r: unit(r["startpoint"]) == "u_in" and unit(r["endpoint"]) == "u_in"),
    ("configuration", lambda r: unit(r["endpoint"]) == "u_cfg"),
]


def classify(row):
    for name, rule in CLASSES:
        if rule(row):
            return name
    return None


def main(paths):
    if not paths:
        print(__doc__)
        return 2
    status = 0
    for path in paths:
        with open(path, newline="") as channel:
            rows = list(csv.DictReader(channel))
        classes = {}
        for row in rows:
            name = classify(row)
            if name is None:
                print(f"FAIL {path}: no class for {row['startpoint']} -> {row['endpoint']}")
                status = 1
                continue
            classes.setdefault(name, []).append(row)
        print(f"{path}: {len(rows)} failing endpoints")
        print(f"{'class':24} {'count':>6} {'worst ns':>9} {'depth max':>9} {'median':>6}  worst start -> end")
        for name, _ in CLASSES:
            members = classes.get(name)
            if not members:
                continue
            worst = min(members, key=lambda r: float(r["slack_ns"]))
            depths = [int(r["depth"]) for r in members]
            print(f"{name:24} {len(members):6d} {float(worst['slack_ns']):9.3f} {max(depths):9d} "
                  f"{statistics.median(depths):6.0f}  {worst['startpoint']} -> {worst['endpoint']}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

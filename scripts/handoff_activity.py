import argparse
import datetime
import hashlib
import json
import pathlib
import re
import shutil
import sys
import textwrap


def fail(message):
    sys.exit(f"FAIL virus activity: {message}")


parser = argparse.ArgumentParser(description="copies the activity of a level's sign-off power check, with a note")
parser.add_argument("--level", required=True)
parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
parser.add_argument("--def", dest="layout", required=True, help="the final DEF of the hand-off")
parser.add_argument("--activity", required=True)
parser.add_argument("--note", required=True)
parser.add_argument("--design", help="the level's design description, designs/LEVEL.json by default")
arguments = parser.parse_args()

folder = pathlib.Path(arguments.signoff)
report_path = folder / "report.json"
activity_path = folder / "activity" / "activity.tcl"
command_path = folder / "activity" / "run.log.cmd"
log_path = folder / "activity" / "run.log"
for path in (report_path, activity_path, command_path, log_path, pathlib.Path(arguments.layout)):
    if not path.is_file() or not path.stat().st_size:
        fail(f"{path} is missing")

# the run read this layout, and its power check passed
report = json.loads(report_path.read_text())
layout_hash = hashlib.sha256(pathlib.Path(arguments.layout).read_bytes()).hexdigest()
# the hand-off's DEF among the run's inputs, by its path: a level's layout
# may stand in another level's folder (tse_stripe_175 in
# build/tse_stripe_175_spares), so the level's name does not find it
wanted = pathlib.Path(arguments.layout).resolve()
run_layouts = {path: digest for path, digest in report["inputs"].items()
               if pathlib.Path(path).resolve() == wanted}
if len(run_layouts) != 1:
    fail(f"{report_path} names no input {arguments.layout}, the final DEF of {arguments.level}")
run_layout, run_hash = run_layouts.popitem()
if run_hash != layout_hash:
    fail(f"the run in {folder} read another {run_layout} (sha256 {run_hash[:12]}), "
         f"not {arguments.layout} (sha256 {layout_hash[:12]})")
power = report["checks"].get("power", {})
if power.get("status") != "pass":
    fail(f"the power check of the run in {folder} is {power.get('status', 'missing')}")

# workload and window
figures = report["figures"]
command = command_path.read_text().split()
plusargs = " ".join(word for word in command if word.startswith("+") and not word.startswith("+so_"))
total = next(item["text"] for item in power["items"] if item["name"] == "total")
pins = len(re.findall(r"^set \"::so::activity\(", activity_path.read_text(), re.MULTILINE))
if not pins:
    fail(f"{activity_path} sets no activity")
ran = datetime.datetime.fromtimestamp(report_path.stat().st_mtime, datetime.timezone.utc)
design = arguments.design or f"designs/{arguments.level}.json"
instance = json.loads(pathlib.Path(design).read_text())["bench"].get("instance")

# The window is read off the run itself, since its configuration may have
# changed since: its length is either the rate window's or the whole run's.
length = figures["workload_ns"]
start = figures.get("bench_window_start_ns")
stop = figures.get("bench_window_stop_ns")
cycles = figures.get("bench_cycles")
period = re.search(r"\+period_ns=([0-9.]+)", plusargs)
if start is not None and stop is not None and abs(length - (stop - start)) < 1.0:
    window = (f"the run's steady-state window from {start:,.1f} to {stop:,.1f} ns, in which it measures its "
              f"event rate.")
elif cycles and period and abs(length - cycles * float(period.group(1))) < 1.0:
    window = (f"the whole run, 0 to {length:,.1f} ns. It takes in the reset, the configuration frames and the "
              f"drain as well as the steady-state window"
              + (f" from {start:,.1f} to {stop:,.1f} ns" if start is not None and stop is not None else "")
              + " in which the run measures its event rate.")
else:
    fail(f"the power check of the run in {folder} took {length} ns, neither the rate window nor the whole run")
copy = pathlib.Path(arguments.activity)
if instance:
    instance = f" It is the activity of {instance}."

copy.parent.mkdir(parents=True, exist_ok=True)
shutil.copyfile(activity_path, copy)
paragraphs = [
    f"Virus activity of {arguments.level}",
    f"{copy.name} gives the switching activity of {pins:,} pins and ports of the final netlist of "
    f"{arguments.level}, as the power check of the sign-off command found it. It holds one line "
    f"set ::so::activity(NAME) {{TRANSITIONS_PER_SECOND HIGH_FRACTION}} for each, then a loop that applies them "
    f"with sta::set_power_pin_activity and sta::set_power_input_port_activity.",
    f"Run: sign-off {report['version']} of {report['name']} in {folder}, verdict {report['verdict']}, report "
    f"file dated {ran:%Y-%m-%d %H:%M} UTC. It read {run_layout} with sha256 {run_hash[:12]}, the layout of "
    f"this hand-off.",
    f"Workload: the testbench run {plusargs} on the final netlist.{instance or ''}",
    f"Window: {window}",
    f"Power of the run: {total}.",
]
text = "\n\n".join(textwrap.fill(paragraph, 78, break_on_hyphens=False) for paragraph in paragraphs) + "\n"
pathlib.Path(arguments.note).write_text(text)
print(text, end="")

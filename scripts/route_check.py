#!/usr/bin/env python3
"""Fails on router or antenna violations and on negative slack or constraint faults of either mode."""
import argparse
import math
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")

parser = argparse.ArgumentParser()
parser.add_argument("--judge", choices=("all", "layout") + MODES, default="all",
                    help="the group whose faults fail the check; every line is read in any case")
parser.add_argument("route_log")
parser.add_argument("timing_logs", nargs="+", help="the logs of flow/route_timing.tcl")
args = parser.parse_args()

texts = {}
for path in [args.route_log] + args.timing_logs:
    try:
        texts[path] = open(path).read()
    except OSError as error:
        sys.exit(f"route_check: {error}")
timing_text = "\n".join(texts[path] for path in args.timing_logs)

patterns = {
    ("layout", "router violations"): (texts[args.route_log], r"^router violations: (\d+)$"),
    ("layout", "antenna violations"): (texts[args.route_log], r"^antenna violations: (\d+)$"),
}
number = r"(-?\d+\.\d+)"
for mode in MODES:
    for corner in CORNERS:
        head = rf"^routed {mode} {corner}: "
        patterns[(mode, f"{corner} setup")] = (timing_text, head + rf"setup {number} ns, hold -?\d+\.\d+ ns$")
        patterns[(mode, f"{corner} hold")] = (timing_text, head + rf"setup -?\d+\.\d+ ns, hold {number} ns$")
        patterns[(mode, f"{corner} constraint faults")] = (timing_text, head + r"constraint faults (\d+)$")

figures = {}
for key, (text, pattern) in patterns.items():
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        sys.exit(f"route_check: expected one line for {key[0]} {key[1]}, found {len(found)}")
    figures[key] = float(found[0])

failures = []
for (group, name), value in figures.items():
    print(f"{group} {name}: {value:g}")
    if args.judge not in ("all", group):
        continue
    if name.endswith(("setup", "hold")):
        # a slack printed as -0.000 is short by less than a picosecond, but short
        if math.copysign(1.0, value) < 0.0:
            failures.append(f"{group} {name} slack {value:.3f} ns")
    elif value != 0:
        failures.append(f"{group} {name} {value:.0f}")

if failures:
    print(f"route_check: FAIL ({args.judge}): " + ", ".join(failures))
    sys.exit(1)
print(f"route_check: PASS ({args.judge})")

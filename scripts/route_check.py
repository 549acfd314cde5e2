#!/usr/bin/env python3
"""Fails when the routing log shows router or antenna violations or negative slack."""
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: route_check.py ROUTE_LOG")

try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"route_check: {error}")

figures = {}
patterns = {
    "router violations": r"^router violations: (\d+)$",
    "antenna violations": r"^antenna violations: (\d+)$",
    "setup slow": r"^routed: setup (-?[0-9.]+) ns slow",
    "hold fast": r"^routed: .*hold (-?[0-9.]+) ns fast",
    "hold slow": r"^routed: .*hold (-?[0-9.]+) ns slow",
}
for name, pattern in patterns.items():
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        sys.exit(f"route_check: expected one line for {name}, found {len(found)}")
    figures[name] = float(found[0])

failures = []
for name in ("router violations", "antenna violations"):
    if figures[name] != 0:
        failures.append(f"{name} {figures[name]:.0f}")
for name in ("setup slow", "hold fast", "hold slow"):
    if figures[name] < 0.0:
        failures.append(f"{name} slack {figures[name]:.3f} ns")

for name, value in figures.items():
    print(f"{name}: {value:g}")
if failures:
    print("route_check: FAIL: " + ", ".join(failures))
    sys.exit(1)
print("route_check: PASS")

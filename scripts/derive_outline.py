#!/usr/bin/env python3
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("summary", help="placement summary (build/place/summary.txt)")
parser.add_argument("--utilization", type=float, default=66.0, help="percent")
parser.add_argument("--ratio", type=float, default=1.25, help="die width over height")
parser.add_argument("--inset", type=float, nargs=2, default=(18.24, 15.12), help="core inset x y, um")
parser.add_argument("--site", type=float, default=0.48, help="site width, um")
parser.add_argument("--row", type=float, default=3.78, help="row height, um")
parser.add_argument("--limit", type=float, default=7.0, help="largest die, mm2")
args = parser.parse_args()

text = open(args.summary).read()
match = re.search(r"(\d+) um2 of cells, (\d+) um2 of macros", text)
if not match:
    sys.exit(f"derive_outline: no cell and macro area in {args.summary}")
cell_um2, macro_um2 = (float(value) for value in match.groups())

core_um2 = (cell_um2 + macro_um2) / (args.utilization / 100.0)
inset_x, inset_y = args.inset

# die height h from (ratio h - 2 inset_x) (h - 2 inset_y) = core area
a = args.ratio
b = -(2 * inset_x + 2 * inset_y * args.ratio)
c = 4 * inset_x * inset_y - core_um2
die_h = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

# whole rows and sites, rounded up so that utilization stays at or under the target
core_h = math.ceil((die_h - 2 * inset_y) / args.row) * args.row
core_w = math.ceil((core_um2 / core_h) / args.site) * args.site
die_w = core_w + 2 * inset_x
die_h = core_h + 2 * inset_y
die_mm2 = die_w * die_h / 1e6

print(f"placed cells {cell_um2:.0f} um2, macros {macro_um2:.0f} um2")
print(f"die {die_w:.2f} x {die_h:.2f} um, {die_mm2:.3f} mm2, width to height {die_w / die_h:.4f}")
print(f"core {core_w:.2f} x {core_h:.2f} um, utilization {100 * (cell_um2 + macro_um2) / (core_w * core_h):.2f}%")
print(f"set die_area {{0 0 {die_w:.2f} {die_h:.2f}}}")
print(f"set core_area {{{inset_x:.2f} {inset_y:.2f} {inset_x + core_w:.2f} {inset_y + core_h:.2f}}}")
if die_mm2 > args.limit:
    print(f"derive_outline: the die exceeds {args.limit} mm2")

#!/usr/bin/env python3
"""Compare the slow and fast timing views of the block, arc by arc.

Every clock-to-output arc and clock tree path must be faster in the fast view than in the slow
one. A fast view written with the slow corner's delays loaded passes every read-back but hides
hold misses at the top, and this is the check that shows it.
"""
import re
import sys

DELAY_TYPES = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")


def fail(message):
    print(f"views: FAIL {message}")
    sys.exit(1)


def arcs(path):
    """Return {(pin, related pin, timing type, table, order): first value} for the delay arcs."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    pin_heads = list(re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M))
    if not pin_heads:
        fail(f"{path} holds no pin")
    for number, head in enumerate(pin_heads):
        end = pin_heads[number + 1].start() if number + 1 < len(pin_heads) else len(text)
        body = text[head.end():end]
        for timing in re.split(r'\btiming\s*\(\s*\)\s*\{', body)[1:]:
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', timing)
            if not kind or kind.group(1) not in DELAY_TYPES:
                continue
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            related = related.group(1) if related else head.group(1)
            for table, values in re.findall(r'\b(cell_rise|cell_fall)\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"',
                                            timing):
                try:
                    first = float(values.split(",")[0])
                except ValueError:
                    fail(f"{path}: unreadable values of {head.group(1)} {kind.group(1)} {table}")
                # a pin can have several arcs of one type from one clock, kept in their order
                key = (head.group(1), related, kind.group(1), table)
                order = 0
                while key + (str(order),) in found:
                    order += 1
                found[key + (str(order),)] = first
    if not found:
        fail(f"{path} holds no clock-to-output arc")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_corners.py SLOW.lib FAST.lib")
    slow = arcs(sys.argv[1])
    fast = arcs(sys.argv[2])
    if slow.keys() != fast.keys():
        only = sorted(slow.keys() ^ fast.keys())
        fail(f"{len(only)} arcs in one view only, first {only[0]}")

    not_faster = [key for key in slow if fast[key] >= slow[key]]
    ratios = sorted(fast[key] / slow[key] for key in slow if slow[key] > 0)
    if not_faster:
        key = not_faster[0]
        fail(f"{len(not_faster)} of {len(slow)} arcs are not faster in the fast view, first {' '.join(key)}: "
             f"{fast[key]:.4f} ns against {slow[key]:.4f} ns")
    print(f"views: {len(slow)} delay arcs, each faster in the fast view; fast to slow ratio "
          f"{ratios[0]:.2f} to {ratios[-1]:.2f}")
    print("views: PASS corners")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import collections
import csv
import os
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
FLOP_SUFFIX = re.compile(r'\$_[A-Z]+_[NP01]*_$')
SEGMENT = re.compile(r'^([A-Za-z_][A-Za-z0-9_]*)((?:\[\d+\])*)$')
GENERATED = re.compile(r'^_\d+_$')

GROUP_FIELDS = ['unit', 'register', 'holds', 'width_x_depth', 'lifetime', 'order']


def sequential_cells(liberty):
    # a cell with an ff or latch group, clock gates left out as the synthesis report does
    cells = set()
    name = None
    state = False
    gate = False
    with open(liberty) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                if name and state and not gate:
                    cells.add(name)
                name = match.group(1)
                state = False
                gate = False
                continue
            stripped = line.strip()
            if stripped.startswith('ff (') or stripped.startswith('ff(') \
                    or stripped.startswith('latch (') or stripped.startswith('latch('):
                state = True
            elif 'clock_gating_integrated_cell' in stripped:
                gate = True
    if name and state and not gate:
        cells.add(name)
    return cells


def read_flops(netlist, cells):
    flops = []
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) in cells:
                flops.append(match.group(2))
    return flops


# unit and register of a flop, or None where the name does not parse
def split_name(name):
    bare = name[1:] if name.startswith('\\') else name
    bare = FLOP_SUFFIX.sub('', bare)
    segments = []
    for part in bare.split('.'):
        match = SEGMENT.match(part)
        if not match or GENERATED.match(match.group(1)):
            return None
        segments.append(match.group(1))
    # the last segment is always the register, so a register may itself be named u_ (u_re)
    last_instance = max((i for i, part in enumerate(segments[:-1]) if part.startswith('u_')), default=-1)
    register = segments[last_instance + 1:]
    unit = '.'.join(segments[:last_instance + 1]) or 'polaris_jd'
    return unit, '.'.join(register)


def synthesis_register_count(netlist):
    # the register row of the synthesis report beside the netlist, where there is one
    path = os.path.join(os.path.dirname(netlist), 'cell_counts.txt')
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == 'register':
                return int(fields[1])
    return None


def read_groups(path):
    groups = {}
    with open(path, newline='') as handle:
        for row in csv.DictReader(handle):
            missing = [field for field in GROUP_FIELDS if field not in row]
            if missing:
                sys.exit(f'{path}: missing columns {", ".join(missing)}')
            groups[(row['unit'], row['register'])] = row
    return groups


def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(' '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='registers of a synthesized netlist by unit and register name')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', default='build/lib/sg13g2_stdcell_slow_1p08V_125C.lib')
    parser.add_argument('--groups', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         'register_groups.csv'))
    parser.add_argument('--least', type=int, default=32, help='smallest group given in the table')
    parser.add_argument('--table', help='write the joined table as reStructuredText to this file')
    args = parser.parse_args()

    cells = sequential_cells(args.liberty)
    if not cells:
        sys.exit(f'{args.liberty}: no sequential cells')
    flops = read_flops(args.netlist, cells)

    counts = collections.Counter()
    unparsed = []
    for name in flops:
        parts = split_name(name)
        if parts is None:
            unparsed.append(name)
        else:
            counts[parts] += 1
    if unparsed:
        for name in unparsed[:20]:
            print(f'error: flop name not parsed: {name}', file=sys.stderr)
        sys.exit(f'error: {len(unparsed)} of {len(flops)} flop names not parsed')

    # counts
    total = sum(counts.values())
    print(f'flops in the netlist: {len(flops)}')
    print(f'flops in groups:      {total} in {len(counts)} groups')
    if total != len(flops):
        sys.exit(f'error: groups hold {total} flops, the netlist {len(flops)}')
    reported = synthesis_register_count(args.netlist)
    if reported is not None:
        print(f'synthesis report:     {reported} registers')
        if reported != total:
            sys.exit(f'error: the synthesis report gives {reported} registers, the netlist {total}')

    units = collections.Counter()
    for (unit, _), count in counts.items():
        units[unit] += count
    print()
    print(rst_table(['unit', 'flops'], [[unit, count] for unit, count in
                                        sorted(units.items(), key=lambda item: (-item[1], item[0]))]))

    print()
    ordered = sorted(counts.items(), key=lambda item: (item[0][0], -item[1], item[0][1]))
    print(rst_table(['unit', 'register', 'flops'], [[unit, register, count] for (unit, register), count in ordered]))

    # join with the description of the large groups
    groups = read_groups(args.groups)
    large = [(key, count) for key, count in ordered if count >= args.least]
    undescribed = [f'{unit} {register}' for (unit, register), count in large if (unit, register) not in groups]
    stale = [f'{unit} {register}' for unit, register in groups if (unit, register) not in counts]
    rows = []
    for (unit, register), count in large:
        row = groups.get((unit, register), {})
        rows.append([unit, register, count] + [row.get(field, '') for field in GROUP_FIELDS[2:]])
    table = rst_table(['unit', 'register', 'flops'] + GROUP_FIELDS[2:], rows)
    print()
    print(f'groups of {args.least} flops or more: {len(large)}, {sum(count for _, count in large)} flops')
    print(table)
    if args.table:
        with open(args.table, 'w') as handle:
            handle.write(table + '\n')
    for name in undescribed:
        print(f'warning: no description of {name}', file=sys.stderr)
    for name in stale:
        print(f'warning: described group not in the netlist: {name}', file=sys.stderr)


if __name__ == '__main__':
    main()

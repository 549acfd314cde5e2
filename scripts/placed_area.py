#!/usr/bin/env python3
"""Standard-cell area of a layout by class, against the synthesized netlist.

usage: placed_area.py --netlist SYNTH.v --lef CELLS.lef --stage NAME=LAYOUT.def [--stage ...]

The synthesized rows are the whole netlist. Each stage's DEF is compared with it by instance name:
an instance whose cell changed counts its area change under scan swap (a flop turned into a scan
flop) or resizing, and one that is gone counts under removed. Added instances are classed by the names that placement, repair and the clock tree give
them. Fill, tap and decap cells are listed but left out of the total, as in the utilization.
"""
import argparse
import collections
import re
import sys

ADDED_CLASSES = [
    ('tie cells at flops', r'.*\$_(S?DFF|DFFE|SDFF)\w*__\d+$'),
    ('tie cells at banks', r'u_\w+_bank\d\.u_macro_\d+$'),
    ('setup repair buffers', r'(rebuffer|split|gate_clone|clone)\d+$'),
    ('logic remapping', r'remap\d+$'),
    ('design repair (fanout)', r'fanout\d+$'),
    ('design repair (slew, capacitance, length)', r'(load_slew|max_cap|max_length|wire)\d+$'),
    ('port buffers', r'((input|output)\d+|scan_(in|out)_buf_\d+)$'),
    ('hold buffers', r'hold\d+$'),
    ('clock tree buffers', r'(clkbuf\w*|clkload\w*|cts\w*|register_clock_delay\d*|bank_clock_root)$'),
    ('scan enable tree', r'scan_en_tree_\w+$'),
    ('antenna diodes', r'ANTENNA_\w+$'),
    ('fill and tap', r'(FILLER|TAP|PHY|WELLTAP|DECAP)\w*$'),
]
EXCLUDED = {'fill and tap'}
SCAN_FLOP = re.compile(r'sg13g2_sdf')
FLOP = re.compile(r'sg13g2_(df|sdf)')
TIE = re.compile(r'sg13g2_tie(hi|lo)$')


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and len(words) >= 2 and words[0] == 'END' and words[1] == macro:
                macro = None
    return sizes


def read_netlist(path):
    instances = {}
    pattern = re.compile(r'\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\(')
    for line in open(path):
        match = pattern.match(line)
        if match:
            instances[match.group(2).lstrip('\\')] = match.group(1)
    return instances


def read_def(path):
    instances = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside:
            words = line.split()
            if len(words) >= 3 and words[0] == '-':
                instances[words[1].replace('\\', '')] = words[2]
    if not instances:
        sys.exit(f'placed_area: no components in {path}')
    return instances


def synth_kind(name, master):
    if FLOP.match(master):
        return 'registers'
    if master.startswith('sg13g2_slgcp') or master.startswith('sg13g2_lgcp'):
        return 'clock gates'
    if re.match(r'sg13g2_buf_', master):
        return 'buffers'
    if TIE.match(master):
        return 'tie cells'
    return 'logic'


def added_class(name):
    for label, pattern in ADDED_CLASSES:
        if re.match(pattern, name):
            return label
    return None


def read_nets(path):
    """(instance, pin) pairs of every net of a DEF, and the net on each instance pin."""
    nets = {}
    inside = False
    current = None
    pins = []
    pair = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
    for line in open(path):
        if line.startswith('NETS'):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        words = line.split()
        if words and words[0] == '-':
            current = words[1]
            pins = []
            nets[current] = pins
        if current is not None:
            head = line.split('+', 1)[0]
            pins.extend((inst.replace('\\', ''), pin) for inst, pin in pair.findall(head))
            if line.rstrip().endswith(';'):
                current = None
    return nets


def hold_endpoints(path, layout):
    """Each hold buffer's chain followed to the pins it serves, counted by kind and unit."""
    nets = read_nets(path)
    output_net = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin in ('X', 'Y') and inst in layout:
                output_net[inst] = name
    counts = collections.Counter()
    for name in layout:
        if not re.match(r'hold\d+$', name):
            continue
        seen = set()
        queue = [name]
        ends = set()
        while queue:
            inst = queue.pop()
            if inst in seen or inst not in output_net:
                continue
            seen.add(inst)
            for load, pin in nets[output_net[inst]]:
                if load == inst:
                    continue
                if re.match(r'hold\d+$', load) or (load in layout and re.match(r'sg13g2_(buf|dlygate)', layout[load])
                                                    and not re.search(r'\$_', load)):
                    queue.append(load)
                else:
                    ends.add((load, pin))
        if not ends:
            counts[('no endpoint found', '')] += 1
            continue
        load, pin = sorted(ends)[0]
        units = []
        for part in load.split('.')[:-1]:
            if not part.startswith('u_') or len(units) == 3:
                break
            units.append(part)
        unit = '.'.join(units) if units else 'top level'
        if load == 'PIN':
            kind = 'output ports'
            unit = 'ports'
        elif re.search(r'_bank\d\.u_macro$', load):
            kind = 'bank inputs'
            unit = 'banks'
        elif pin == 'SCD':
            kind = 'scan data inputs'
        elif pin == 'D':
            kind = 'register data inputs'
        elif pin in ('RESET_B', 'SET_B'):
            kind = 'register resets'
        elif pin == 'SCE':
            kind = 'scan enables'
        else:
            kind = 'other pins'
        counts[(kind, unit)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--stage', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[],
                        help='NAME=LAYOUT.def: hold buffers of that layout by the pins they serve')
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    netlist = read_netlist(args.netlist)
    if not netlist:
        sys.exit(f'placed_area: no instances in {args.netlist}')

    def area(master):
        if master not in sizes:
            sys.exit(f'placed_area: no size for {master}')
        return sizes[master]

    synthesized = collections.OrderedDict()
    for name, master in netlist.items():
        if master.startswith('RM_'):
            continue
        entry = synthesized.setdefault(synth_kind(name, master), [0, 0.0])
        entry[0] += 1
        entry[1] += area(master)

    stages = []
    for stage in args.stage:
        label, path = stage.split('=', 1)
        layout = read_def(path)
        rows = collections.OrderedDict()

        def add(key, count, um2):
            entry = rows.setdefault(key, [0, 0.0])
            entry[0] += count
            entry[1] += um2

        unknown = collections.Counter()
        for name, master in layout.items():
            if master.startswith('RM_'):
                continue
            if name in netlist:
                before = netlist[name]
                if master != before:
                    if FLOP.match(before) and SCAN_FLOP.match(master) and not SCAN_FLOP.match(before):
                        add(('changed', 'scan swap'), 1, area(master) - area(before))
                    else:
                        add(('changed', 'resized'), 1, area(master) - area(before))
                continue
            label_of = added_class(name)
            if TIE.match(master) and (label_of is None or not label_of.startswith('tie cells')):
                label_of = 'tie cells, other loads'
            elif label_of is None:
                unknown[re.sub(r'\d+', 'N', name)[:40]] += 1
                label_of = 'other added cells'
            elif label_of.startswith('tie cells') and not TIE.match(master):
                label_of = 'other added cells'
            add(('added', label_of), 1, area(master))
        for name, master in netlist.items():
            if master.startswith('RM_') or name in layout:
                continue
            add(('changed', 'removed'), -1, -area(master))
        for kind, (count, um2) in synthesized.items():
            rows[('synthesized', kind)] = [count, um2]
        stages.append((label, rows, unknown))

    keys = []
    for _, rows, _ in stages:
        for key in rows:
            if key not in keys:
                keys.append(key)
    order = {'synthesized': 0, 'changed': 1, 'added': 2}
    keys.sort(key=lambda key: (order[key[0]], key[1] in EXCLUDED,
                               -max(abs(rows.get(key, [0, 0.0])[1]) for _, rows, _ in stages)))

    header = f"{'class':<12} {'item':<44}"
    for label, _, _ in stages:
        header += f" {label + ' cells':>14} {label + ' um2':>14}"
    print(header)
    totals = [[0, 0.0] for _ in stages]
    for key in keys:
        line = f'{key[0]:<12} {key[1]:<44}'
        for index, (_, rows, _) in enumerate(stages):
            count, um2 = rows.get(key, [0, 0.0])
            line += f' {count:>14d} {um2:>14.0f}'
            if key[1] not in EXCLUDED:
                totals[index][0] += count
                totals[index][1] += um2
        print(line)
    line = f"{'total':<12} {'without fill and tap':<44}"
    for count, um2 in totals:
        line += f' {count:>14d} {um2:>14.0f}'
    print(line)
    for hold in args.hold:
        label, path = hold.split('=', 1)
        counts = hold_endpoints(path, read_def(path))
        print()
        print(f"{'hold buffers, ' + label:<34} {'unit':<28} {'buffers':>8}")
        for (kind, unit), count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            print(f'{kind:<34} {unit:<28} {count:>8d}')
        print(f"{'total':<34} {'':<28} {sum(counts.values()):>8d}")
    for label, rows, unknown in stages:
        if unknown:
            print(f'{label}: unclassified added names: ' +
                  ', '.join(f'{name} ({count})' for name, count in unknown.most_common(8)))


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Cells, registers and area of each kept module, from the cell usage of a synthesis that kept them.

usage: area_breakdown.py CELL_USAGE LIBERTY

Variants of one module (name$1, name$2) are added up. Counts are each module's own cells, without
the modules kept below it. Buffers and tie cells are counted apart, as in the flat synthesis.
"""
import re
import sys


def main():
    usage_path, liberty_path = sys.argv[1:3]
    flops = set()
    for line in open(liberty_path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            name = match.group(1)
            if re.match(r'sg13g2_(s?df|sdf|dl)', name):
                flops.add(name)

    modules = {}
    order = []
    current = None
    for line in open(usage_path):
        header = re.match(r'=== (\S+) ===', line)
        if header:
            name = header.group(1)
            if name == 'design':
                current = None
                continue
            base = name.split('$')[0]
            if base not in modules:
                modules[base] = {'instances': 0, 'cells': 0, 'registers': 0, 'buffers': 0,
                                 'area': 0.0, 'register_area': 0.0}
                order.append(base)
            modules[base]['instances'] += 1
            current = modules[base]
            continue
        if line.startswith('=== design hierarchy'):
            current = None
            continue
        if current is None:
            continue
        match = re.match(r'\s+(\d+)\s+([\d.]+)\s+(sg13g2_\w+)\s*$', line)
        if not match:
            continue
        count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        if re.match(r'sg13g2_(buf|tiehi|tielo)', cell):
            current['buffers'] += count
            continue
        current['cells'] += count
        current['area'] += area
        if cell in flops:
            current['registers'] += count
            current['register_area'] += area

    if not order:
        sys.exit('area_breakdown: no module found in ' + usage_path)
    total = {key: sum(modules[name][key] for name in order) for key in
             ('cells', 'registers', 'buffers', 'area', 'register_area')}
    line = '{:<18} {:>5} {:>8} {:>9} {:>11} {:>11}'
    print(line.format('module', 'count', 'cells', 'registers', 'area_um2', 'reg_area_um2'))
    for name in sorted(order, key=lambda n: -modules[n]['area']):
        entry = modules[name]
        print(line.format(name, entry['instances'], entry['cells'], entry['registers'],
                          '{:.0f}'.format(entry['area']), '{:.0f}'.format(entry['register_area'])))
    print(line.format('all', '', total['cells'], total['registers'], '{:.0f}'.format(total['area']),
                      '{:.0f}'.format(total['register_area'])))
    print('buffers and ties, not counted above: {}'.format(total['buffers']))


if __name__ == '__main__':
    main()

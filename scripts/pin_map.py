#!/usr/bin/env python3
"""Pin map of the block by edge, from the routed DEF: each bus or port, its layer and the range of
its pins along the edge, in um from the die's lower left corner. Supply pins are left out.

usage: pin_map.py DEF
"""
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    die = re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    section = re.search(r'\nPINS\s+(\d+)\s*;(.*?)\nEND PINS', text, re.S)
    if not (die and units and section):
        sys.exit('pin_map: no DIEAREA, UNITS or PINS in ' + sys.argv[1])
    scale = float(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale

    groups = {}
    count = 0
    for statement in section.group(2).split(';'):
        name = re.search(r'-\s+(\S+)\s+\+\s+NET', statement)
        if not name or '+ USE POWER' in statement or '+ USE GROUND' in statement:
            continue
        layer = re.search(r'\+\s+LAYER\s+(\S+)', statement)
        place = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        if not (layer and place):
            sys.exit('pin_map: pin {} has no layer or place'.format(name.group(1)))
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        edges = {'west': x, 'east': width - x, 'south': y, 'north': height - y}
        edge = min(edges, key=edges.get)
        along = y if edge in ('west', 'east') else x
        bus = re.sub(r'\\?\[\d+\\?\]$', '', name.group(1))
        key = (edge, bus, layer.group(1))
        groups.setdefault(key, []).append(along)
        count += 1

    order = {'west': 0, 'south': 1, 'east': 2, 'north': 3}
    rows = sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1])))
    line = '{:<6} {:<22} {:>5} {:<7} {:>9} {:>9}'
    print('die {:.2f} x {:.2f} um, {} signal pins'.format(width, height, count))
    print(line.format('edge', 'port', 'pins', 'layer', 'from_um', 'to_um'))
    for (edge, bus, layer), places in rows:
        print(line.format(edge, bus, len(places), layer, '{:.2f}'.format(min(places)),
                          '{:.2f}'.format(max(places))))


if __name__ == '__main__':
    main()

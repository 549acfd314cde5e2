#!/usr/bin/env python3
"""Worst setup and hold slack at each interface of the block, read from the slack tables that the
sign-off run writes (timing/MODE/CORNER/sta.tsv under its output folder).

usage: port_slack.py SIGNOFF_OUT
"""
import glob
import os
import re
import sys

INTERFACES = (
    ('sample stream in', 'input', r's_axis_'),
    ('sample stream out', 'output', r's_axis_'),
    ('soft symbols in', 'input', r'm_axis_'),
    ('soft symbols out', 'output', r'm_axis_'),
    ('AHB-Lite in', 'input', r'(h(addr|burst|prot|ready|sel|size|trans|wdata|write)\b|hready$)'),
    ('AHB-Lite out', 'output', r'(hrdata|hreadyout|hresp|irq)'),
    ('scan in', 'input', r'scan_(in|en)'),
    ('scan out', 'output', r'scan_out'),
)


def main():
    out = sys.argv[1]
    tables = sorted(glob.glob(os.path.join(out, 'timing', '*', '*', 'sta.tsv')))
    if not tables:
        sys.exit('port_slack: no timing/MODE/CORNER/sta.tsv under ' + out)
    line = '{:<6} {:<16} {:<18} {:>9} {:>9}'
    print(line.format('mode', 'corner', 'interface', 'setup_ns', 'hold_ns'))
    for table in tables:
        mode, corner = table.split(os.sep)[-3:-1]
        worst = {}
        rows = 0
        for row in open(table):
            fields = row.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) != 7:
                sys.exit('port_slack: unread line in {}: {}'.format(table, row.strip()))
            rows += 1
            _, min_max, kind, _, slack, endpoint, startpoint = fields
            if kind in ('recovery', 'removal'):
                continue
            check = 'setup' if min_max == 'max' else 'hold'
            for name, direction, pattern in INTERFACES:
                port = startpoint if direction == 'input' else endpoint
                if '/' in port or not re.match(pattern, port):
                    continue
                key = (name, check)
                worst[key] = min(worst.get(key, float('inf')), float(slack))
        if rows == 0:
            sys.exit('port_slack: no slack rows in ' + table)
        for name, _, _ in INTERFACES:
            setup = worst.get((name, 'setup'))
            hold = worst.get((name, 'hold'))
            if setup is None and hold is None:
                continue
            print(line.format(mode, corner, name,
                              '-' if setup is None else '{:.3f}'.format(setup),
                              '-' if hold is None else '{:.3f}'.format(hold)))


if __name__ == '__main__':
    main()

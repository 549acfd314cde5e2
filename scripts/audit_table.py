#!/usr/bin/env python3
"""The table of cells used, by cell and kind, from a cell audit log and the approved list, as a
reStructuredText table for the cell-list audit document.

usage: audit_table.py AUDIT_LOG APPROVED_LIST
"""
import re
import sys


def main():
    log_path, approved_path = sys.argv[1:3]
    kinds = {}
    for line in open(approved_path):
        fields = line.split()
        if fields and not fields[0].startswith('#'):
            kinds[fields[0]] = fields[1] if len(fields) > 1 else 'unknown'
    rows = []
    for line in open(log_path):
        match = re.match(r'cell audit: (\S+)\s+(\d+)\s*$', line)
        if match:
            rows.append((match.group(1), int(match.group(2))))
    if not rows or 'CELL AUDIT PASS' not in open(log_path).read():
        sys.exit('audit_table: no passing audit with counts in ' + log_path)
    width = max(len(name) for name, _ in rows)
    rule = '{} {} {}'.format('=' * width, '=' * 12, '=' * 9)
    print(rule)
    print('{} {} {}'.format('cell'.ljust(width), 'kind'.ljust(12), 'instances'))
    print(rule)
    for name, count in rows:
        print('{} {} {:>9,}'.format(name.ljust(width), kinds.get(name, 'off list').ljust(12), count))
    print(rule)


if __name__ == '__main__':
    main()

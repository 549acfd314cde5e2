#!/usr/bin/env python3

import argparse
import collections
import re
import sys

BANKS = [f'sample{b}' for b in range(4)] + [f'response{b}' for b in range(4)] \
    + [f'factor{b}' for b in range(4)] + ['vector0', 'vector1']
SHORT = {name: name[0].upper() + name[-1] for name in BANKS}
FIELD = re.compile(r'(\w+)=(\S+)')


def words_of(bank):
    return 256 if bank.startswith('vector') else 512


def phase_key(kind, half, sub):
    if kind == 'build':
        return f'build h{half + 1} s{sub}'
    return kind


ORDER = ['input_midamble', 'estimation', 'build h1 s0', 'gram', 'input_half1', 'filter', 'factor',
         'back', 'output', 'build h1 s1', 'build h1 s2', 'input_half2', 'build h2 s0', 'build h2 s1',
         'build h2 s2']


def parse_ranges(text):
    words = set()
    if text == '-':
        return words
    for part in text.split(','):
        first, _, last = part.partition('-')
        words.update(range(int(first), int(last or first) + 1))
    return words


def format_ranges(words):
    parts = []
    run = None
    for word in sorted(words):
        if run and word == run[1] + 1:
            run[1] = word
        else:
            if run:
                parts.append(run)
            run = [word, word]
    if run:
        parts.append(run)
    return ','.join(f'{a}' if a == b else f'{a}-{b}' for a, b in parts) or '-'


def read_trace(path):
    phases = []
    banks = collections.defaultdict(dict)
    live = collections.defaultdict(list)
    end = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'PHASE':
                values = dict(FIELD.findall(line))
                phases.append({'kind': fields[1], 'slot': int(values['slot']), 'half': int(values['half']),
                               'sub': int(values['sub']), 'start': int(values['start']),
                               'end': int(values['end'])})
            elif fields[0] == 'BANK':
                values = dict(FIELD.findall(line))
                banks[len(phases) - 1][values['bank']] = {
                    'reads': int(values['reads']), 'writes': int(values['writes']),
                    'port_busy': int(values['port_busy']), 'busy_run': int(values['busy_run']),
                    'read': parse_ranges(values['read']), 'written': parse_ranges(values['written'])}
            elif fields[0] == 'LIVE':
                bank, word, _, first, last = fields[1], int(fields[2]), fields[3], int(fields[4]), int(fields[5])
                live[(bank, word)].append((max(first, 0), last))
            elif fields[0] == 'END':
                end = int(line.split('=')[1])
    if end is None:
        sys.exit(f'{path}: no END line, the run did not finish')
    return phases, banks, live


def occupied(intervals, start, end):
    # any live range or write that touches [start, end]
    return any(first <= end and last >= start for first, last in intervals)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [' '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description="free bank words and port use by phase, from the bank monitor's trace")
    parser.add_argument('trace')
    parser.add_argument('--lanes', default='?')
    parser.add_argument('--case', default='?')
    parser.add_argument('--slot', type=int, help='take only this carrier-timeslot')
    args = parser.parse_args()

    phases, banks, live = read_trace(args.trace)
    for intervals in live.values():
        intervals.sort()

    # instances of each phase
    instances = collections.defaultdict(list)
    for index, phase in enumerate(phases):
        if args.slot is not None and phase['slot'] != args.slot:
            continue
        instances[phase_key(phase['kind'], phase['half'], phase['sub'])].append(index)
    keys = [key for key in ORDER if key in instances] + sorted(key for key in instances if key not in ORDER)

    # the whole run, for values that live through every phase
    phases.append({'kind': 'whole run', 'slot': -1, 'half': 0, 'sub': 0,
                   'start': min(phase['start'] for phase in phases), 'end': max(phase['end'] for phase in phases)})
    instances['whole run'] = [len(phases) - 1]
    keys.append('whole run')

    print(f'bank map: case {args.case}, {args.lanes} lanes, trace {args.trace}')
    print()
    rows = []
    for key in keys:
        lengths = [phases[i]['end'] - phases[i]['start'] + 1 for i in instances[key]]
        rows.append([key, len(lengths), min(lengths), max(lengths)])
    print(table(['phase', 'instances', 'least cycles', 'most cycles'], rows))

    # free words: no live value and no write at any time of any instance of the phase
    free = {}
    used = {}
    for key in keys:
        for bank in BANKS:
            words = set()
            for word in range(words_of(bank)):
                intervals = live.get((bank, word), [])
                if not any(occupied(intervals, phases[i]['start'], phases[i]['end']) for i in instances[key]):
                    words.add(word)
            free[(key, bank)] = words
            touched = set()
            for i in instances[key]:
                entry = banks[i].get(bank)
                if entry:
                    touched |= entry['read'] | entry['written']
            used[(key, bank)] = touched

    print()
    print('free words of each bank in every instance of the phase (512 a bank, 256 a vector bank)')
    print()
    print(table(['phase'] + [SHORT[bank] for bank in BANKS],
                [[key] + [len(free[(key, bank)]) for bank in BANKS] for key in keys]))

    print()
    print('words the phase itself reads or writes')
    print()
    print(table(['phase'] + [SHORT[bank] for bank in BANKS],
                [[key] + [len(used[(key, bank)]) for bank in BANKS] for key in keys[:-1]]))

    # port use: every client's access in the instances' cycles, over those cycles
    print()
    print('port busy, percent of the phase cycles (all clients), summed over the instances, and the busiest instance')
    print()
    rows = []
    for key in keys[:-1]:
        cycles = sum(phases[i]['end'] - phases[i]['start'] + 1 for i in instances[key])
        row = [key]
        for bank in BANKS:
            busy = sum(banks[i][bank]['port_busy'] for i in instances[key] if bank in banks[i])
            worst = max((banks[i][bank]['port_busy'] / (phases[i]['end'] - phases[i]['start'] + 1)
                         for i in instances[key] if bank in banks[i]), default=0.0)
            row.append(f'{100 * busy / cycles:.0f}/{100 * worst:.0f}')
        rows.append(row)
    print(table(['phase'] + [SHORT[bank] for bank in BANKS], rows))

    print()
    print('longest run of busy port cycles in any instance of the phase (all clients)')
    print()
    rows = []
    for key in keys[:-1]:
        rows.append([key] + [max((banks[i][bank]['busy_run'] for i in instances[key] if bank in banks[i]), default=0)
                             for bank in BANKS])
    print(table(['phase'] + [SHORT[bank] for bank in BANKS], rows))

    print()
    print('own accesses of the phase (reads + writes), summed over the instances')
    print()
    rows = []
    for key in keys[:-1]:
        row = [key]
        for bank in BANKS:
            reads = sum(banks[i][bank]['reads'] for i in instances[key] if bank in banks[i])
            writes = sum(banks[i][bank]['writes'] for i in instances[key] if bank in banks[i])
            row.append(f'{reads}+{writes}')
        rows.append(row)
    print(table(['phase'] + [SHORT[bank] for bank in BANKS], rows))

    print()
    print('word ranges by phase and bank: used (read or written by the phase) and free')
    for key in keys:
        print()
        print(key)
        for bank in BANKS:
            if key != 'whole run':
                print(f'  {bank:9s} used {format_ranges(used[(key, bank)])}')
                print(f'  {"":9s} free {format_ranges(free[(key, bank)])}')
            else:
                print(f'  {bank:9s} free {format_ranges(free[(key, bank)])}')


if __name__ == '__main__':
    main()

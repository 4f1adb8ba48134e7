#!/usr/bin/env python3
"""Groups a layout's hold buffers by the kind of path that each one sits on.

Reads the four tables of flow/hold_breakdown.tcl in one folder (hold_buffers_MODE_CORNER.tsv, for
func and shift at SS and FF): for every hold buffer, the worst hold path through it in that mode at
that corner, its slack and the delay of the hold buffers along it. A buffer counts with the table
where its path has the least slack less that delay, which is the slack that the path would have
without its hold buffers (their loads aside). A buffer is 'not needed' where that slack is at least
the margin given in all four.

    hold_breakdown.py FOLDER [--margin PS] [--level partition|top] [--modes func,shift]

Fails on a missing table, a row that does not parse, or a buffer that is in one table only.
"""
import argparse
import collections
import csv
import os
import re
import sys

OUTER = re.compile(r'^(eg_ready|rel_valid|rel_slot)\[')
SPINE = re.compile(r'^(bc_|cfg_|bist_start)')
RAM_PIN = re.compile(r'u_macro/')


def group(row, level):
    start, end, start_kind, end_kind = row['start'], row['end'], row['start_kind'], row['end_kind']
    if start_kind == 'none':
        return 'no timed path'
    if start_kind == 'port':
        if level == 'partition' and OUTER.match(start):
            kind = 'outer input'
        elif level == 'partition' and SPINE.match(start):
            kind = 'spine input'
        else:
            kind = 'input ' + start.split('[')[0]
    elif start_kind == 'macro':
        kind = 'partition output' if level == 'top' else 'RAM output'
    elif RAM_PIN.search(start):
        kind = 'RAM output'
    else:
        kind = 'register'
    if end_kind == 'port':
        return kind + ' to output ' + (end.split('[')[0] if level == 'top' else '')
    if end_kind == 'macro':
        return kind + (' to partition input' if level == 'top' else ' to RAM pin')
    if RAM_PIN.search(end):
        return kind + ' to RAM pin'
    if end.endswith('/SI'):
        return kind + ' to scan input'
    return kind + ' to register'


def read(path):
    if not os.path.exists(path):
        sys.exit(f'hold_breakdown: {path} is missing')
    rows = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter='\t'):
            if row['start_kind'] != 'none':
                try:
                    row['slack'] = float(row['slack_ps'])
                    row['bare'] = row['slack'] - float(row['hold_delay_ps'])
                except ValueError:
                    sys.exit(f'hold_breakdown: {path}: row of {row["buffer"]} does not parse')
            rows[row['buffer']] = row
    if not rows:
        sys.exit(f'hold_breakdown: {path} has no rows')
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--margin', type=float, default=0.0)
    parser.add_argument('--level', default='partition')
    parser.add_argument('--modes', default='func,shift')
    args = parser.parse_args()
    tables = {(mode, corner): read(os.path.join(args.folder, f'hold_buffers_{mode}_{corner}.tsv'))
              for mode in args.modes.split(',') for corner in ('SS', 'FF')}
    names = set(next(iter(tables.values())))
    if any(set(table) != names for table in tables.values()):
        sys.exit('hold_breakdown: the tables list different buffers')
    groups = collections.defaultdict(list)
    for name in sorted(names):
        timed = [(key, table[name]) for key, table in tables.items() if table[name]['start_kind'] != 'none']
        if not timed:
            groups['no timed path'].append(None)
            continue
        (mode, corner), worst = min(timed, key=lambda item: item[1]['bare'])
        groups[f'{group(worst, args.level)} ({mode})'].append(
            (worst['slack'], worst['bare'], worst['end'], worst['bare'] >= args.margin))
    print(f'hold buffers by their worst path in {args.modes.replace(",", " and ")} mode at SS or FF; not needed: '
          f'slack without them at least {args.margin:.1f} ps in each table')
    print(f'{"path":48s} {"buffers":>7s} {"ends":>5s} {"slack min":>9s} {"max":>6s} '
          f'{"bare min":>8s} {"median":>6s} {"not needed":>10s}')
    total = needless = 0
    for name, items in sorted(groups.items(), key=lambda item: -len(item[1])):
        total += len(items)
        timed = [item for item in items if item is not None]
        if not timed:
            print(f'{name:48s} {len(items):7d}')
            continue
        slacks = sorted(item[0] for item in timed)
        bare = sorted(item[1] for item in timed)
        ends = len({item[2] for item in timed})
        free = sum(1 for item in timed if item[3])
        needless += free
        print(f'{name:48s} {len(items):7d} {ends:5d} {slacks[0]:9.1f} {slacks[-1]:6.1f} '
              f'{bare[0]:8.1f} {bare[len(bare) // 2]:6.1f} {free:10d}')
    print(f'{"all":48s} {total:7d} {"":5s} {"":9s} {"":6s} {"":8s} {"":6s} {needless:10d}')


if __name__ == '__main__':
    main()

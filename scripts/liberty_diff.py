#!/usr/bin/env python3
"""Differences between two Liberty views of one cell, arc by arc.

Compares every table of every timing arc (pin, related pin, timing type
and SDF condition, table) at its first entry (the smallest slews and load) and over the whole
table, and prints the arcs that differ by more than --report ps at the first
entry, largest first. A view that can't be read, or whose arcs or table
sizes differ from the other's, fails (exit 1).
"""
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TABLE = re.compile(r'^\s*(\w+)\s*\(\s*\w+\s*\)\s*\{')


def read_view(path):
    """arcs of a view: (pin, related pin, timing type, table) -> values"""
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        sys.exit(f'liberty_diff: {error}')
    arcs = {}
    seen = {}
    pin = None
    arc = None
    table = None
    values = None
    for number, line in enumerate(lines, 1):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r'^\s*timing\s*\(\s*\)\s*\{', line):
            if pin is None:
                sys.exit(f'liberty_diff: {path}:{number}: a timing group outside a pin')
            arc = {'pin': pin, 'related_pin': '', 'timing_type': 'combinational', 'sdf_cond': ''}
            continue
        if arc is None:
            continue
        match = re.match(r'^\s*(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            arc[match.group(1)] = match.group(2)
            continue
        match = TABLE.match(line)
        if match and values is None:
            table = match.group(1)
            continue
        if table is not None and re.match(r'^\s*values\s*\(', line):
            values = ''
        if values is not None:
            values += line
            if ');' in line:
                numbers = [float(x) for x in re.findall(r'-?\d+(?:\.\d+)?(?:[eE]-?\d+)?', values.split('values', 1)[1])]
                if not numbers:
                    sys.exit(f'liberty_diff: {path}:{number}: a table without values')
                kind = arc['timing_type'] + (f" ({arc['sdf_cond']})" if arc['sdf_cond'] else '')
                key = (arc['pin'], arc['related_pin'], kind, table)
                if key in arcs:
                    sys.exit(f'liberty_diff: {path}: {key} twice')
                arcs[key] = numbers
                values = None
                table = None
            continue
    if not arcs:
        sys.exit(f'liberty_diff: {path}: no timing arcs')
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--report', type=float, default=1.0, help='ps at the first entry to list an arc')
    args = parser.parse_args()
    before = read_view(args.before)
    after = read_view(args.after)
    if set(before) != set(after):
        for key in sorted(set(before) ^ set(after)):
            print(f'liberty_diff: {key} is in one view only')
        sys.exit(1)
    rows = []
    for key, values in before.items():
        other = after[key]
        if len(values) != len(other):
            sys.exit(f'liberty_diff: {key}: {len(values)} values against {len(other)}')
        first = other[0] - values[0]
        whole = max(abs(b - a) for a, b in zip(values, other))
        rows.append((abs(first), first, whole, key))
    rows.sort(key=lambda row: (-row[0], row[3]))
    print(f'{len(rows)} tables in both views; at the first entry, after minus before:')
    print(f'{"pin":16} {"related":10} {"type":22} {"table":16} {"before":>8} {"after":>8} {"diff":>7} {"table max":>9}')
    listed = 0
    for size, first, whole, key in rows:
        if size <= args.report:
            break
        pin, related, kind, table = key
        print(f'{pin:16} {related:10} {kind:22} {table:16} {before[key][0]:8.2f} {after[key][0]:8.2f} {first:+7.2f} {whole:9.2f}')
        listed += 1
    print(f'{listed} tables differ by more than {args.report} ps; the largest difference anywhere is '
          f'{max(row[2] for row in rows):.2f} ps')


if __name__ == '__main__':
    main()

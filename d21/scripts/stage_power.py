#!/usr/bin/env python3
"""Power of each chain and of the logic before and after a stage of the
chain's flow, from two group tables of make power-steer."""
import argparse
import re
import sys

ROW = re.compile(r'^(chain [0-3]|top\'s own cells|logic \(chains and top cells\))\s+'
                 r'([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$')
GROUPS = ['chain 0', 'chain 1', 'chain 2', 'chain 3', "top's own cells", 'logic (chains and top cells)']


def read_groups(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f'stage_power: {error}')
    if 'POWER PASS' not in lines:
        sys.exit(f'stage_power: {path} does not end in POWER PASS')
    rows = {}
    for line in lines:
        match = ROW.match(line)
        if match:
            rows[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        sys.exit(f'stage_power: {path} has no row for {", ".join(missing)}')
    return rows


parser = argparse.ArgumentParser()
parser.add_argument('before')
parser.add_argument('after')
args = parser.parse_args()
before = read_groups(args.before)
after = read_groups(args.after)

print(f'{"group":<30} {"kind":<10} {"before":>8} {"after":>8} {"change":>8}')
for group in GROUPS:
    for index, kind in enumerate(['internal', 'switching', 'leakage', 'total']):
        old, new = before[group][index], after[group][index]
        print(f'{group:<30} {kind:<10} {old:8.3f} {new:8.3f} {new - old:+8.3f}')

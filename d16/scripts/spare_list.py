#!/usr/bin/env python3
"""The spare list of one level of release 2.0: every spare cell of the
finished layout with its master and place, and the count of each master.
Generated file; usage: spare_list.py FINAL.def > OUT"""
import re
import sys
from collections import Counter


def main():
    units = 1000
    spares = []
    component = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(sys.argv[1]) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                spares.append((name, master, int(x) / units, int(y) / units, orient))
    if not spares:
        raise SystemExit(f"spare_list: no spare cell in {sys.argv[1]}")
    groups = {name.split("_")[1] for name, *_ in spares}
    print(f"# {len(spares)} spare cells in {len(groups)} groups, from {sys.argv[1].split('/build/')[-1]}")
    for master, count in sorted(Counter(master for _, master, *_ in spares).items()):
        print(f"# {count} {master}")
    print("# instance master x_um y_um orient")
    for name, master, x, y, orient in sorted(spares, key=lambda spare: (int(spare[0].split("_")[1]), spare[0])):
        print(f"{name} {master} {x:.3f} {y:.3f} {orient}")


if __name__ == "__main__":
    main()

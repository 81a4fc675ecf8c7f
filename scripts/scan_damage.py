#!/usr/bin/env python3
"""Cut one scan connection of a final netlist where the placed netlist cannot
show it: the input of the first buffer or inverter that drives a scan input
(SI) and is not in the placed netlist is tied to 0. Such cells are the ones
that clock-tree synthesis, repair and the ECO rounds add."""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final", help="final netlist")
    parser.add_argument("placed", help="placed netlist of the same level")
    parser.add_argument("out", help="damaged copy of the final netlist")
    arguments = parser.parse_args()

    for path in (arguments.final, arguments.placed):
        if not os.path.isfile(path):
            raise SystemExit(f"scan_damage: {path} is missing")
    with open(arguments.final) as stream:
        text = stream.read()
    with open(arguments.placed) as stream:
        placed = {match.group(2) for match in INSTANCE.finditer(stream.read())}

    scan_inputs = {}
    for match in INSTANCE.finditer(text):
        for pin, net in PIN.findall(match.group(3)):
            if pin == "SI":
                scan_inputs[net.strip()] = match.group(2)

    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        if name in placed or not re.match(r"(BUF|INV)", master) or pins.get("Y") not in scan_inputs:
            continue
        cell = re.sub(r"\.A\([^()]*\)", ".A(1'b0)", match.group(0), count=1)
        with open(arguments.out, "w") as stream:
            stream.write(text[:match.start()] + cell + text[match.end():])
        print(f"scan_damage: {name} ({master}, not placed) drives SI of {scan_inputs[pins['Y']]}, its input tied to 0")
        return 0

    raise SystemExit(f"scan_damage: no cell added after placement drives a scan input in {arguments.final}")


if __name__ == "__main__":
    sys.exit(main())

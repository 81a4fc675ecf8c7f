#!/usr/bin/env python3
"""Compares the pins of two abstracts (LEF) or two layouts (DEF, --def): the
outline, and every pin's direction, use, layers and shapes, placed as in the
reference. Prints each difference and exits 1 on any, 2 on a file that can't
be read."""
import argparse
import re
import sys


def fail(message):
    print(f"compare_pins: {message}")
    sys.exit(2)


def lef_pins(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        fail(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(float(w) for w in words[1:5])))
            elif words[0] == "POLYGON":
                shapes.append((layer, tuple(float(w) for w in words[1:-1])))
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        pins[pin] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    if not pins:
        fail(f"{path}: no pins")
    return {"name": name, "outline": (float(size.group(1)), float(size.group(2)))}, pins


def def_pins(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not die or not section:
        fail(f"{path}: no DIEAREA or PINS section")
    pins = {}
    for entry in section.group(2).split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        net = re.search(r"\+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shapes or not placed:
            fail(f"{path}: pin {name} has no layer or placement: {entry[:120]}")
        pins[name] = {
            "net": net.group(1) if net else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
            "placed": sorted(placed),
        }
    if len(pins) != int(section.group(1)):
        fail(f"{path}: {len(pins)} pins read, the section says {section.group(1)}")
    return {"outline": " ".join(die.group(1).split())}, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_files", action="store_true")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    read = def_pins if args.def_files else lef_pins
    try:
        head_a, pins_a = read(args.reference)
        head_b, pins_b = read(args.candidate)
    except OSError as error:
        fail(str(error))

    differences = []
    for key in head_a:
        if head_a[key] != head_b.get(key):
            differences.append(f"{key}: {head_a[key]} against {head_b.get(key)}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            differences.append(f"pin {name}: missing")
        elif name not in pins_a:
            differences.append(f"pin {name}: new")
        else:
            for key in pins_a[name]:
                if pins_a[name][key] != pins_b[name][key]:
                    differences.append(f"pin {name}: {key} {pins_a[name][key]} against {pins_b[name][key]}")
    for line in differences[:50]:
        print(line)
    kind = "DEF" if args.def_files else "LEF"
    if differences:
        print(f"pins: FAIL, {len(differences)} differences between {args.candidate} and {args.reference} ({kind})")
        return 1
    print(f"pins: PASS, {len(pins_a)} pins and the outline as in {args.reference} ({kind})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Group the power of one run as sign-off does, and compare it with sign-off's own figures."""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

KINDS = ("internal", "switching", "leakage")


def read_instances(path):
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            yield row["instance"], row["cell"], [float(row[f"{kind}_w"]) * 1e3 for kind in KINDS]


def add(total, figures):
    return [a + b for a, b in zip(total, figures)]


def read_summary(path):
    summary = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value
    return summary


def kit_cell(cell):
    return "_ASAP7_75t_" in cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="prefix of the top's session outputs")
    parser.add_argument("--chain", action="append", default=[], help="prefix of one chain copy's session outputs")
    parser.add_argument("--limits", required=True, help="sign-off limits of the top, for the SRAM allowance")
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--signoff-top", help="sign-off folder of the top, to compare with")
    parser.add_argument("--signoff-chain", help="sign-off folder of the chain, to compare with")
    parser.add_argument("--tolerance", type=float, default=3.0, help="percent")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    failures = []

    # annotation
    sessions = [("top", args.top)] + [(f"chain {n}", prefix) for n, prefix in enumerate(args.chain)]
    for name, prefix in sessions:
        summary = read_summary(f"{prefix}.summary.txt")
        origins = {key[len("origin_"):]: int(value) for key, value in summary.items() if key.startswith("origin_")}
        pins, annotated = sum(origins.values()), origins.get("user", 0)
        share = 100.0 * annotated / pins if pins else 0.0
        print(f"{name}: activity on {annotated} of {pins} pins ({share:.2f}%) from {summary['scope']}")
        if share < args.min_annotated:
            failures.append(f"{name}: only {share:.2f}% of pins annotated, at least {args.min_annotated}% needed")

    # groups
    allowance_mw = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
    groups = {}
    top_cells = [0.0] * 3
    srams = [0.0] * 3
    allowance = 0.0
    chains_in_top = 0
    for instance, cell, figures in read_instances(f"{args.top}.instances.tsv"):
        if kit_cell(cell):
            top_cells = add(top_cells, figures)
        elif cell in allowance_mw:
            srams = add(srams, figures)
            allowance += allowance_mw[cell]
        elif cell == "spc_chain":
            chains_in_top += 1
        else:
            failures.append(f"top: {instance} of {cell} belongs to no group")
    if chains_in_top != len(args.chain):
        failures.append(f"top holds {chains_in_top} chains, {len(args.chain)} chain sessions given")

    chains = []
    for n, prefix in enumerate(args.chain):
        total = [0.0] * 3
        for _, cell, figures in read_instances(f"{prefix}.instances.tsv"):
            total = add(total, figures)
        chains.append(total)
        groups[f"chain {n}"] = total
    groups["top's own cells"] = top_cells
    groups["SRAM stand-ins (Liberty)"] = srams
    groups["SRAM allowance"] = [0.0, 0.0, 0.0]
    logic = [0.0] * 3
    for total in chains:
        logic = add(logic, total)
    logic = add(logic, top_cells)
    block = add(logic, srams)

    def mw(figures, extra=0.0):
        return sum(figures) + extra

    title = f"power at TT{': ' + args.label if args.label else ''} (mW)"
    print()
    print(title)
    print(f"{'group':28s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s}")
    for name, figures in groups.items():
        extra = allowance if name == "SRAM allowance" else 0.0
        print(f"{name:28s} {figures[0]:10.3f} {figures[1]:10.3f} {figures[2]:10.3f} {mw(figures, extra):10.3f}")
    print(f"{'logic (chains and top cells)':28s} {logic[0]:10.3f} {logic[1]:10.3f} {logic[2]:10.3f} {mw(logic):10.3f}")
    print(f"{'block':28s} {block[0]:10.3f} {block[1]:10.3f} {block[2]:10.3f} {mw(block, allowance):10.3f}")
    figures = {
        "chains_mw": [mw(total) for total in chains],
        "top_cells_mw": mw(top_cells),
        "srams_mw": mw(srams),
        "allowance_mw": allowance,
        "logic_mw": mw(logic),
        "block_mw": mw(block, allowance),
    }
    Path(f"{args.top}.groups.json").write_text(json.dumps(figures, indent=1) + "\n")

    # against sign-off
    if args.signoff_top or args.signoff_chain:
        if not (args.signoff_top and args.signoff_chain):
            failures.append("a comparison needs both --signoff-top and --signoff-chain")
        else:
            signoff_chain = json.loads(Path(args.signoff_chain, "report.json").read_text())["figures"]["power_mw"]
            signoff_block = json.loads(Path(args.signoff_top, "report.json").read_text())["figures"]["power_mw"]
            signoff_cells = 0.0
            for _, cell, cell_figures in read_instances(Path(args.signoff_top, "power", "instances.tsv")):
                if kit_cell(cell):
                    signoff_cells += sum(cell_figures)
            # sign-off's chain figure is the first copy's, from the chain's own run
            rows = [
                ("chain 0", figures["chains_mw"][0] if chains else 0.0, signoff_chain),
                ("top's own cells", figures["top_cells_mw"], signoff_cells),
                ("block", figures["block_mw"], signoff_block),
            ]
            print()
            print(f"{'against sign-off':28s} {'this run':>10s} {'sign-off':>10s} {'change':>10s}")
            for name, ours, theirs in rows:
                change = 100.0 * (ours - theirs) / theirs
                print(f"{name:28s} {ours:10.3f} {theirs:10.3f} {change:+9.2f}%")
                if abs(change) > args.tolerance:
                    failures.append(f"{name}: {ours:.3f} mW against sign-off's {theirs:.3f} mW, beyond {args.tolerance}%")

    print()
    for failure in failures:
        print(f"POWER-FAIL: {failure}")
    print("POWER PASS" if not failures else "POWER FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

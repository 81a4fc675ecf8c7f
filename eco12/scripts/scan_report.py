"""Writes the top's scan chain report for release 1.2: the placed report of
release 1.0, with the clk_core chains that the 1.2 edit stage traced and
re-stitched in place of its own. Generated file.
usage: scan_report.py --placed SCAN_CHAINS.txt --edited EDITED.txt > OUT"""
import argparse
import re


def read(path):
    chains = {}
    order = []
    current = None
    for line in open(path):
        found = re.match(r"^chain (\d+) ", line)
        if found:
            current = found.group(1)
            chains[current] = [line]
            order.append(current)
        elif line.startswith("block"):
            current = None
            order.append(line)
        elif current is not None:
            chains[current].append(line)
    return chains, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--edited", required=True)
    args = parser.parse_args()
    placed, order = read(args.placed)
    edited, _ = read(args.edited)
    if not edited:
        raise SystemExit(f"scan_report: no chain in {args.edited}")
    for port in edited:
        if port not in placed:
            raise SystemExit(f"scan_report: chain {port} of {args.edited} is not in {args.placed}")
        length = int(edited[port][0].split()[3])
        if length != len(edited[port]) - 1:
            raise SystemExit(f"scan_report: chain {port} lists {len(edited[port]) - 1} flops, not {length}")
    for item in order:
        if item in placed:
            print("".join(edited.get(item, placed[item])), end="")
        else:
            print(item, end="")


if __name__ == "__main__":
    main()

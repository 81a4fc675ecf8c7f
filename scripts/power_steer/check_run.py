#!/usr/bin/env python3
"""Judge a gate-level run for power: the bench's own verdict, the lock, and the activity window."""

import argparse
import re
import sys
from pathlib import Path

UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def saif_window_ns(path):
    scale = duration = None
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*\(TIMESCALE\s+(\d+)\s*([a-z]+)\)", line)
            if found:
                scale = int(found.group(1)) * UNITS_NS[found.group(2)]
            found = re.match(r"\s*\(DURATION\s+([\d.]+)\)", line)
            if found:
                duration = float(found.group(1))
            if line.lstrip().startswith("(INSTANCE"):
                break
    if scale is None or duration is None:
        return None
    return duration * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("saif")
    parser.add_argument("--window-ns", type=float, required=True)
    parser.add_argument("--from-ns", type=float, default=0.0)
    parser.add_argument("--cut", action="store_true", help="the run is ended at the window's end, before its verdict")
    parser.add_argument("--lock", action="store_true", help="the window must start after the rate loop's lock")
    parser.add_argument("--period-ns", type=float, default=1.0)
    args = parser.parse_args()

    text = Path(args.log).read_text(errors="replace")
    failures = []

    errors = [line for line in text.splitlines() if re.search(r"\bERROR\b|BENCH FAIL|\$error|[Aa]ssert\w* fail", line)]
    for line in errors[:5]:
        failures.append(f"the run reports: {line.strip()}")
    if not args.cut and "BENCH PASS" not in text:
        failures.append("the run ends without BENCH PASS")

    # the bench prints the cycles between which the lock was seen
    if args.lock:
        found = re.search(r"lock ([\d.]+) us after STEER was written, within cycles (\d+) to (\d+)", text)
        if not found:
            failures.append("the run shows no lock")
        else:
            locked_ns = int(found.group(3)) * args.period_ns
            print(f"lock seen by cycle {found.group(3)} ({locked_ns:.1f} ns), window from {args.from_ns:.1f} ns")
            if locked_ns >= args.from_ns:
                failures.append(f"the window starts at {args.from_ns:.1f} ns, before the lock at {locked_ns:.1f} ns")

    window = saif_window_ns(args.saif) if Path(args.saif).exists() else None
    if window is None:
        failures.append(f"{args.saif} gives no duration")
    else:
        print(f"activity over {window:.3f} ns")
        if abs(window - args.window_ns) > 1e-3:
            failures.append(f"activity over {window:.3f} ns, {args.window_ns:.3f} ns wanted")

    for failure in failures:
        print(f"POWER-FAIL: {failure}")
    print("RUN PASS" if not failures else "RUN FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

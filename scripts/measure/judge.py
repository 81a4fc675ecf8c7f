#!/usr/bin/env python3
"""Checks the figures that the timing sessions wrote against the limits of the
specification, and prints them as tables."""

import argparse
import re
import sys
from collections import defaultdict

LANES = ["rx_data[0]", "rx_data[1]", "rx_data[2]", "rx_data[3]", "rx_data[4]",
         "rx_data[5]", "rx_frame"]
OFFSET_MIN_PS = -60.0
OFFSET_MAX_PS = 0.0
LANE_SPREAD_PS = 30.0
FORWARDED_INSERTION_PS = 200.0
CORE_INSERTION_PS = 595.0
CORE_SKEW_PS = 100.0
SRAM_LEAD_PS = (40.0, 80.0)
GRAY_SKEW_PS = 800.0
GRAY_BITS = {"write": 4, "read": 4, "drop": 16}

FIELDS = {"lane": 12, "gray": 7, "slack": 5, "within": 6}
CLOCK_FIELDS = {"flop": 4, "interface": 5, "sram": 6}


class Judge:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")

    def limit(self, name, value, low=None, high=None, unit="ps"):
        if low is not None and high is not None:
            if not low <= value <= high:
                self.fail(f"{name} = {value:.1f} {unit}, outside {low:g} to {high:g} {unit}")
        elif high is not None and not value <= high:
            self.fail(f"{name} = {value:.1f} {unit}, over {high:g} {unit}")
        elif low is not None and not value >= low:
            self.fail(f"{name} = {value:.1f} {unit}, under {low:g} {unit}")


def read_figures(paths, judge, kind):
    rows = []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            judge.fail(f"{path} can't be read: {error.strerror}")
            continue
        if not lines:
            judge.fail(f"{path} holds no figures")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            expected = FIELDS.get(fields[0]) if fields else None
            if fields and fields[0] == "clock" and len(fields) > 1:
                expected = CLOCK_FIELDS.get(fields[1])
            if not fields or fields[0] not in kind.split(",") or expected != len(fields):
                judge.fail(f"{path}:{number} can't be parsed: {line!r}")
                continue
            rows.append(fields)
    return rows


def number(judge, text, where):
    try:
        return float(text)
    except ValueError:
        judge.fail(f"{where}: {text!r} is not a number")
        return float("nan")


def lanes(args, judge):
    rows = read_figures(args.figures, judge, "lane")
    table = defaultdict(dict)
    for _, copy, corner, edge, lane, *values in rows:
        table[(copy, corner, edge)][lane] = [number(judge, v, f"{copy} {lane}") for v in values]
    print(f"{'copy':9} {'corner':6} {'edge':5} {'lane':11} {'late r':>7} {'late f':>7} "
          f"{'early r':>7} {'early f':>7} {'clock':>6} {'setup':>7} {'hold':>7}")
    for copy in args.copies:
        for corner in args.corners:
            for edge in ("rise", "fall"):
                found = table.get((copy, corner, edge), {})
                missing = [lane for lane in LANES if lane not in found]
                if missing:
                    judge.fail(f"{copy} {corner} {edge}: no figures for {' '.join(missing)}")
                    continue
                for lane in LANES:
                    values = found[lane]
                    print(f"{copy:9} {corner:6} {edge:5} {lane:11} "
                          + " ".join(f"{v:7.1f}" for v in values[:4])
                          + f" {values[4]:6.1f} {values[5]:7.1f} {values[6]:7.1f}")
                    name = f"{copy} {corner} {edge} {lane}"
                    for kind, value in zip(("late rise", "late fall", "early rise", "early fall"), values[:4]):
                        judge.limit(f"{name} {kind} offset", value, OFFSET_MIN_PS, OFFSET_MAX_PS)
                    judge.limit(f"{name} forwarded-clock insertion", values[4], high=FORWARDED_INSERTION_PS)
                    judge.limit(f"{name} setup slack", values[5], low=0.0)
                    judge.limit(f"{name} hold slack", values[6], low=0.0)
                spreads = [max(found[l][k] for l in LANES) - min(found[l][k] for l in LANES)
                           for k in range(4)]
                print(f"{copy:9} {corner:6} {edge:5} {'spread':11} "
                      + " ".join(f"{s:7.1f}" for s in spreads))
                judge.limit(f"{copy} {corner} {edge} lane spread", max(spreads), high=LANE_SPREAD_PS)


def owner(pin, level):
    match = re.match(r"(u_chain[0-9])/", pin)
    return match.group(1) if match else level


def clock(args, judge):
    rows = read_figures(args.figures, judge, "clock")
    sinks = {}
    srams = defaultdict(list)
    interface = defaultdict(list)
    for fields in rows:
        kind, pin = fields[1], fields[2]
        arrival = number(judge, fields[3], pin)
        if kind == "flop":
            sinks[pin] = arrival
        elif kind == "sram":
            sinks[pin] = arrival
            srams[(fields[4], fields[5])].append((pin, arrival))
        else:
            interface[fields[4]].append(arrival)
    if not sinks:
        judge.fail("no clk_core sink")
        return
    by_owner = defaultdict(list)
    for pin, arrival in sinks.items():
        by_owner[owner(pin, args.level)].append(arrival)
    print(f"{'level':9} {'sinks':>6} {'min':>7} {'max':>7} {'skew':>7}")
    for name in sorted(by_owner):
        values = by_owner[name]
        print(f"{name:9} {len(values):6} {min(values):7.1f} {max(values):7.1f} "
              f"{max(values) - min(values):7.1f}")
    values = list(sinks.values())
    insertion, skew = max(values), max(values) - min(values)
    print(f"{'all':9} {len(values):6} {min(values):7.1f} {insertion:7.1f} {skew:7.1f}")
    judge.limit("clk_core insertion", insertion, high=CORE_INSERTION_PS)
    judge.limit("clk_core skew", skew, high=CORE_SKEW_PS)

    for tag in sorted(interface):
        values = interface[tag]
        owner_name = f"u_chain{tag}" if tag.isdigit() else "the chain"
        print(f"interface flops of {owner_name}: {len(values)}, {min(values):.1f} to {max(values):.1f} ps")
    sram_count = len({pin.rsplit("/", 1)[0] for pins in srams.values() for pin, _ in pins})
    if args.srams is not None and sram_count != args.srams:
        judge.fail(f"{sram_count} SRAMs found, {args.srams} expected")
    weight = {key: pins for key, pins in srams.items() if key[0] != "-"}
    if args.srams:
        print(f"{'SRAM':22} {'pin':5} {'arrival':>8} {'lead min':>8} {'lead max':>8}")
    for (chain, index), pins in sorted(weight.items()):
        flops = interface.get(chain)
        if not flops:
            judge.fail(f"no interface flops of chain {chain} for SRAM {chain}_{index}")
            continue
        for pin, arrival in pins:
            lead_min, lead_max = min(flops) - arrival, max(flops) - arrival
            print(f"{'wram ' + chain + '_' + index:22} {pin.rsplit('/', 1)[1]:5} {arrival:8.1f} "
                  f"{lead_min:8.1f} {lead_max:8.1f}")
            judge.limit(f"SRAM {chain}_{index} {pin.rsplit('/', 1)[1]} lead (least)", lead_min,
                        low=SRAM_LEAD_PS[0])
            judge.limit(f"SRAM {chain}_{index} {pin.rsplit('/', 1)[1]} lead (most)", lead_max,
                        high=SRAM_LEAD_PS[1])


def gray(args, judge):
    rows = read_figures(args.figures, judge, "gray")
    table = defaultdict(dict)
    for _, copy, corner, pointer, bit, arrival, slack in rows:
        table[(copy, corner, pointer)][bit] = (number(judge, arrival, copy),
                                               None if slack == "-" else number(judge, slack, copy))
    print(f"{'copy':9} {'corner':6} {'pointer':8} {'bits':>4} {'earliest':>8} {'latest':>8} "
          f"{'skew':>7} {'slack':>7}")
    for copy in args.copies:
        for corner in args.corners:
            for pointer, bits in GRAY_BITS.items():
                found = table.get((copy, corner, pointer), {})
                if len(found) != bits:
                    judge.fail(f"{copy} {corner} {pointer} pointer: {len(found)} bits found, {bits} expected")
                    continue
                arrivals = [a for a, _ in found.values()]
                slacks = [s for _, s in found.values() if s is not None]
                skew = max(arrivals) - min(arrivals)
                shown = f"{min(slacks):7.1f}" if slacks else f"{'-':>7}"
                print(f"{copy:9} {corner:6} {pointer:8} {bits:4} {min(arrivals):8.1f} {max(arrivals):8.1f} "
                      f"{skew:7.1f} {shown}")
                judge.limit(f"{copy} {corner} {pointer} Gray skew", skew, high=GRAY_SKEW_PS)
                if slacks:
                    judge.limit(f"{copy} {corner} {pointer} slack against the 800 ps bound", min(slacks), low=0.0)


def slack(args, judge):
    rows = read_figures(args.figures, judge, "slack,within")
    table = {}
    within = {}
    for fields in rows:
        if fields[0] == "slack":
            _, mode, corner, check, value = fields
            table[(mode, corner, check)] = number(judge, value, mode)
        else:
            _, mode, corner, clock_name, check, value = fields
            within[(mode, corner, clock_name, check)] = number(judge, value, clock_name)
    print(f"{'mode':6} {'corner':6} {'setup':>8} {'hold':>8}")
    for mode in args.modes:
        for corner in args.corners:
            values = []
            for check in ("setup", "hold"):
                value = table.get((mode, corner, check))
                if value is None:
                    judge.fail(f"no {check} slack in {mode} at {corner}")
                    values.append(float("nan"))
                    continue
                values.append(value)
                judge.limit(f"{mode} {corner} worst {check} slack", value, low=0.0)
            print(f"{mode:6} {corner:6} {values[0]:8.1f} {values[1]:8.1f}")
    clocks = sorted({key[2] for key in within})
    if not clocks:
        judge.fail("no slack between registers of one clock")
        return
    print("between registers of one clock, for information:")
    print(f"{'mode':6} {'corner':6} {'clock':9} {'setup':>8} {'hold':>8}")
    for mode in args.modes:
        for corner in args.corners:
            for clock_name in clocks:
                values = []
                for check in ("setup", "hold"):
                    value = within.get((mode, corner, clock_name, check))
                    if value is None:
                        judge.fail(f"no {check} slack between registers of {clock_name} in {mode} at {corner}")
                        value = float("nan")
                    values.append(value)
                print(f"{mode:6} {corner:6} {clock_name:9} {values[0]:8.1f} {values[1]:8.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["lanes", "clock", "gray", "slack"])
    parser.add_argument("figures", nargs="+")
    parser.add_argument("--copies", default="chain")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--srams", type=int)
    parser.add_argument("--level", default="spc_top", help="name of the sinks outside the chain copies")
    args = parser.parse_args()
    args.copies = args.copies.split(",")
    args.corners = args.corners.split(",")
    args.modes = args.modes.split(",")
    judge = Judge()
    {"lanes": lanes, "clock": clock, "gray": gray, "slack": slack}[args.kind](args, judge)
    if judge.failures:
        print(f"{args.kind}: {len(judge.failures)} failed")
        return 1
    print(f"{args.kind}: every figure within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())

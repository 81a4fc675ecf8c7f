#!/usr/bin/env python3
"""Scan shift simulation of a level's final netlist.

Writes a testbench that holds scan_en and scan_mode at 1, runs every clock at
10 ns and pushes a random pattern into each scan_in port. Each scan_out port
must give the same pattern back, inverted once a flop (SDFH and SDFL have only
QN). A bit is set 2.5 ns into a cycle, every clock rises at 5 ns and falls at
10 ns, and scan_out is read at 9 ns, so a chain of L flops with at least one
rising-edge flop returns a bit L - 1 cycles later, and one of falling-edge
flops alone L cycles later. The simulator runs the testbench from the file
list that this script writes.

A top is simulated with the chain's final netlist inside. The chain lengths
come from the scan reports of the placed levels. --placed takes the placed
netlists of both levels instead, for a check before routing.
"""

import argparse
import glob
import os
import random
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
THRESHOLDS = ["R", "L", "SL"]


def cell_models(out):
    """The kit's RVT models, copied for LVT and SLVT, without specify blocks.

    The delayed_ wires that only a timing check drove follow their pins, and
    each flop output gets 50 ps, because with zero delays a flop behind a
    clock gate would already see its neighbour's new value.
    """
    sources = sorted(glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise SystemExit(f"scan_shift: no cell models in {PLATFORM}/verilog/stdcell")
    text = "".join(open(path).read() + "\n" for path in sources)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    primitives = re.findall(r"\bprimitive\b.*?\bendprimitive\b", text, flags=re.S)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S)
    with open(out, "w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        for primitive in primitives:
            stream.write(primitive + "\n")
        names = set()
        for threshold in THRESHOLDS:
            for module in modules:
                module = module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}")
                name = re.match(r"module\s+(\w+)", module).group(1)
                if name in names:
                    continue
                names.add(name)
                delayed = sorted(set(re.findall(r"\bwire\s+[^;]*", module)))
                delayed = sorted({word for line in delayed for word in re.findall(r"\bdelayed_(\w+)", line)})
                if delayed:
                    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
                    module = module.replace("endmodule", assigns + "endmodule")
                if re.match(r"(DFF|SDF|DHL|DLL|ICG)", name):
                    module = re.sub(r"buf \((Q|QN|GCLK),", r"buf #0.05 (\1,", module)
                stream.write(module + "\n")
    return names


def ports_of(netlist, module):
    with open(netlist) as stream:
        text = stream.read()
    match = re.search(rf"^module {re.escape(module)}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        raise SystemExit(f"scan_shift: no module {module} in {netlist}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(0), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports, text


def masters_of(text):
    return set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M))


def read_chains(path):
    chains = {}
    blocks = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["chain"]:
                chains[int(words[1])] = (words[2], int(words[3]), int(words[4]))
            elif words[:1] == ["block"]:
                blocks[int(words[1])] = (words[2], int(words[3]))
    return chains, blocks


def testbench(top, ports, expected, cycles, seed):
    """expected: port -> (delay, inverted, name)."""
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    clocks = [name for direction, _, name in ports if direction == "input" and
              re.match(r"(clk_core|cfg_clk|rx_fclk\d?)$", name)]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    count = len(expected)
    width = max(expected) + 1
    lines += [
        "",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        f"  reg [{width - 1}:0] seen [0:{cycles - 1}];",
        "  integer cycle, failures, bad, chain_errors;",
        "",
        "  initial begin",
    ]
    for direction, _, name in ports:
        if direction == "input" and name not in clocks and name != "scan_in":
            value = "1'b1" if name in ("scan_en", "scan_mode") or name.endswith("rst_n") or \
                re.match(r"rx_rst_n\d$", name) else "'0"
            lines.append(f"    {name} = {value};")
    lines.append("    scan_in = '0;")
    for name in clocks:
        lines.append(f"    {name} = 1'b0;")
    rng = random.Random(seed)
    lines.append("    // random pattern, fixed by the seed")
    for cycle in range(cycles):
        bits = rng.getrandbits(width)
        lines.append(f"    pattern[{cycle}] = {width}'h{bits:x};")
    lines += [
        "    failures = 0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #2.5 scan_in = pattern[cycle];",
        "      #2.5;",
    ]
    for name in clocks:
        lines.append(f"      {name} = 1'b1;")
    lines.append("      #4;")
    lines.append("      seen[cycle] = scan_out;")
    lines.append("      #1;")
    for name in clocks:
        lines.append(f"      {name} = 1'b0;")
    lines.append("    end")
    lines.append("  end")
    lines += ["", "  initial begin", f"    #{cycles * 10 + 1};"]
    for port, (delay, inverted, name) in sorted(expected.items()):
        lines += [
            "    chain_errors = 0;",
            f"    for (cycle = {delay}; cycle < {cycles}; cycle = cycle + 1) begin",
            f"      bad = (seen[cycle][{port}] !== (pattern[cycle - {delay}][{port}] ^ 1'b{int(inverted)}));",
            "      chain_errors = chain_errors + bad;",
            "    end",
            f"    if (chain_errors == 0) $display(\"PASS scan chain {port} ({name}): {delay} cycles, "
            f"{'inverted' if inverted else 'not inverted'}\");",
            f"    else $display(\"FAIL scan chain {port} ({name}): %0d of {cycles - delay} bits wrong\", chain_errors);",
            "    failures = failures + (chain_errors != 0);",
        ]
    lines += [
        f"    $display(\"%0d passed, %0d failed\", {count} - failures, failures);",
        "    if (failures != 0) $fatal(1, \"scan shift failed\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", choices=["spc_chain", "spc_top"], required=True)
    parser.add_argument("--netlist", help="netlist of the level, default its final netlist")
    parser.add_argument("--chain-netlist", help="netlist of the chains inside the top, default the chain's final netlist")
    parser.add_argument("--placed", action="store_true", help="the placed netlists by default, for a check before routing")
    parser.add_argument("--out", help="folder for the testbench and file list")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    def netlist_of(level):
        if arguments.placed:
            return os.path.join(arguments.build, level, "place", "netlist.v")
        return os.path.join(arguments.build, level, "final", "final.v")

    place = os.path.join(arguments.build, arguments.level, "place")
    netlist = arguments.netlist or netlist_of(arguments.level)
    out = arguments.out or os.path.join(arguments.build, "scan_shift", arguments.level)
    report = os.path.join(place, "scan_chains.txt")
    chain_place = os.path.join(arguments.build, "spc_chain", "place")
    chain_report = os.path.join(chain_place, "scan_chains.txt")
    netlists = [netlist]
    if arguments.level == "spc_top":
        netlists.append(arguments.chain_netlist or netlist_of("spc_chain"))
    for path in netlists + [report] + ([chain_report] if arguments.level == "spc_top" else []):
        if not os.path.isfile(path):
            raise SystemExit(f"scan_shift: {path} is missing")
    os.makedirs(out, exist_ok=True)

    chains, blocks = read_chains(report)
    expected = {}
    for port, (domain, length, falling) in chains.items():
        expected[port] = (length if falling == length else length - 1, length % 2 == 1, domain)
    if blocks:
        inner, _ = read_chains(chain_report)
        for port, (instance, bit) in blocks.items():
            domain, length, falling = inner[bit]
            expected[port] = (length if falling == length else length - 1, length % 2 == 1, f"{instance} {domain}")
    if not expected:
        raise SystemExit("scan_shift: no scan chains in the report")

    models = os.path.join(out, "cells.v")
    known = cell_models(models)
    files = [os.path.abspath(path) for path in netlists]
    used = set()
    for path in files:
        with open(path) as stream:
            used |= masters_of(stream.read())

    # physical cells without pins (taps) get empty modules
    stubs = os.path.join(out, "stubs.v")
    with open(stubs, "w") as stream:
        for master in sorted(used - known):
            if re.match(r"(TAPCELL|FILLER|DECAP)", master):
                stream.write(f"module {master}; endmodule\n")

    ports, _ = ports_of(netlist, arguments.level)
    cycles = max(delay for delay, _, _ in expected.values()) + 200
    bench = os.path.join(out, "scan_shift_tb.v")
    with open(bench, "w") as stream:
        stream.write(testbench(arguments.level, ports, expected, cycles, arguments.seed))

    sram_models = sorted(glob.glob("rtl/sram_models/*.sv"))
    with open(os.path.join(out, "files.f"), "w") as stream:
        for path in [models, stubs] + [os.path.abspath(path) for path in sram_models]:
            stream.write(f"-v {os.path.abspath(path)}\n")
        for path in files + [os.path.abspath(bench)]:
            stream.write(f"{path}\n")
    print(f"scan_shift: {len(expected)} chains, {cycles} cycles, netlists {' '.join(netlists)}, files in {out}/files.f")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""The functional patch of release 1.1, computed from netlists.

1. Every register's fan-in cone (and every macro input and output port) of
   the 1.0 synthesized netlist is compared with the 1.1 one by structural
   signature, leaves named by register, port and macro pin: the changed and
   the new registers.
2. Each changed cone is proved or refuted equal to the released layout's
   cone (the netlist that the routed database writes) by SAT in Yosys. A
   cone that synthesis only restructured keeps the released logic.
3. For the rest, the 1.1 cone is copied into the released netlist: a gate
   is made only where no released net already carries the same signature,
   and the released gates that then drive nothing are swept.

The patch is written as tab-separated lines for the layout stage
(eco/scripts/eco_edit.tcl):

    inst NAME MASTER          a new cell (a new register already as its scan twin)
    net NAME                  a new net
    connect INST PIN NET      connect a pin (of a new or released cell)
    disconnect INST PIN       a released register's or macro's input, before it is connected anew
    remove INST               a released gate left without loads
    register NAME             a new register, to be stitched and clocked

usage: cones.py --old SYNTH_1_0.v --new SYNTH_1_1.v --layout FINAL.v --lef LEF... --lib LIB...
                --out FOLDER
"""

import argparse
import collections
import gzip
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402

PREFIX = "eco11_"
CHANGED_MODULES = ("u_rate_loop.", "u_reg_port.")


def read_functions(paths):
    """{master: {output pin: Liberty function}} of the combinational cells"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return functions


def function_for(functions, master, pin):
    for name in (master, re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)):
        if pin in functions.get(name, {}):
            return functions[name][pin]
    return None


def verilog_expression(function, operand):
    """Liberty's ! * + ^ in Verilog, each pin replaced by operand(pin)"""
    out = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", function):
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "^()":
            out.append(token)
        elif token in "01":
            out.append(f"1'b{token}")
        else:
            out.append(operand(token))
    return " ".join(out)


class Simulator:
    """Bit-parallel random simulation of a netlist's nets, leaves keyed as in
    the signatures, so that nets of two netlists with the same function get
    the same vector. Equal vectors are candidates only; SAT decides."""

    def __init__(self, functions, width=4096, seed=11):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.leaves = {}
        self.compiled = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(self.width)
        return self.leaves[key]

    def compile(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = function_for(self.functions, master, pin)
            if text is None:
                raise KeyError(f"no function for {master}/{pin}")
            body = []
            for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", text):
                if token == "!":
                    body.append("~")
                elif token == "*":
                    body.append("&")
                elif token == "+":
                    body.append("|")
                elif token in "^()0":
                    body.append(token)
                elif token == "1":
                    body.append("m")
                else:
                    body.append(f"v[{token!r}]")
            self.compiled[key] = eval("lambda v, m: (" + " ".join(body) + ") & m")
        return self.compiled[key]

    def run(self, design, tag):
        values = {}
        sys.setrecursionlimit(1000000)

        def value(net):
            found = values.get(net)
            if found is not None:
                return found
            values[net] = self.leaf(("loop", tag, net))
            values[net] = result = compute(net)
            return result

        def compute(net):
            if net == nl.CONST0:
                return 0
            if net == nl.CONST1:
                return self.mask
            driver = design.driver.get(net)
            if driver is None:
                return self.leaf(("U", tag, net))
            inst, pin = driver
            if inst == "<port>":
                return self.leaf(("P", pin))
            if inst == "<assign>":
                return value(pin)
            master, pins = design.insts[inst]
            function = nl.function_of(master)
            if nl.REGISTER.match(master):
                return self.leaf(("R", nl.register_key(inst), pin))
            if nl.LEAF_CELLS.match(master):
                return self.leaf(("M", inst, pin))
            if function.startswith("TIELO"):
                return 0
            if function.startswith("TIEHI"):
                return self.mask
            evaluate = self.compile(master, pin)
            inputs = {}
            for other, direction in design.lef[master].items():
                if direction != "OUTPUT":
                    source = pins.get(other)
                    inputs[other] = value(source) if source is not None else self.leaf(("U", tag, f"{inst}/{other}"))
            return evaluate(inputs, self.mask)

        for net in list(design.driver) + list(design.loads):
            value(net)
        return values


class ConeWriter:
    """Writes the cones behind some nets of one netlist as a Verilog module of
    assigns, with the leaves as inputs named by a table shared by modules."""

    def __init__(self, functions, leaves):
        self.functions = functions
        self.leaves = leaves  # leaf key: input name

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
        return self.leaves[key]

    def module(self, name, design, ends, tag):
        """ends: [(output name, net)]"""
        lines = []
        names = {}
        pending = [net for _, net in ends]
        done = set()

        def net_name(net):
            if net not in names:
                names[net] = f"{tag}{len(names)}"
            return names[net]

        while pending:
            net = pending.pop()
            if net in done:
                continue
            done.add(net)
            if net in (nl.CONST0, nl.CONST1):
                lines.append(f"  assign {net_name(net)} = 1'b{1 if net == nl.CONST1 else 0};")
                continue
            driver = design.driver.get(net)
            if driver is None:
                lines.append(f"  assign {net_name(net)} = {self.leaf(('U', net))};")
                continue
            inst, pin = driver
            if inst == "<port>":
                lines.append(f"  assign {net_name(net)} = {self.leaf(('P', pin))};")
                continue
            if inst == "<assign>":
                lines.append(f"  assign {net_name(net)} = {net_name(pin)};")
                pending.append(pin)
                continue
            master, pins = design.insts[inst]
            function = nl.function_of(master)
            if nl.REGISTER.match(master):
                lines.append(f"  assign {net_name(net)} = {self.leaf(('R', nl.register_key(inst), pin))};")
                continue
            if nl.LEAF_CELLS.match(master):
                lines.append(f"  assign {net_name(net)} = {self.leaf(('M', inst, pin))};")
                continue
            if function.startswith("TIELO"):
                lines.append(f"  assign {net_name(net)} = 1'b0;")
                continue
            if function.startswith("TIEHI"):
                lines.append(f"  assign {net_name(net)} = 1'b1;")
                continue
            text = function_for(self.functions, master, pin)
            if text is None:
                raise KeyError(f"no function for {master}/{pin}")

            def operand(other):
                source = pins.get(other)
                if source is None:
                    return self.leaf(("U", f"{inst}/{other}"))
                pending.append(source)
                return net_name(source)

            lines.append(f"  assign {net_name(net)} = {verilog_expression(text, operand)};")
        outputs = [f"  assign {out} = {net_name(net)};" for out, net in ends]
        return name, names, lines + outputs


def prove(folder, functions, layout, new, ends, threads):
    """{endpoint: True if the layout's cone equals the new one}, by SAT"""
    leaves = {}
    writer = ConeWriter(functions, leaves)
    outputs = [(f"e{index}", end) for index, end in enumerate(ends)]
    modules = []
    for name, design, tag, nets in (("gold", layout, "a", [item[1][0] for item in ends]),
                                    ("gate", new, "b", [item[1][1] for item in ends])):
        _, names, lines = writer.module(name, design, [(out, net) for (out, _), net in zip(outputs, nets)], tag)
        modules.append((name, names, lines))
    inputs = sorted(leaves.values(), key=lambda text: int(text[1:]))
    with open(os.path.join(folder, "cones.v"), "w") as stream:
        for name, names, lines in modules:
            ports = inputs + [out for out, _ in outputs]
            stream.write(f"module {name}({', '.join(ports)});\n")
            for leaf in inputs:
                stream.write(f"  input {leaf};\n")
            for out, _ in outputs:
                stream.write(f"  output {out};\n")
            for wire in names.values():
                stream.write(f"  wire {wire};\n")
            stream.write("\n".join(lines) + "\nendmodule\n")
    with open(os.path.join(folder, "leaves.json"), "w") as stream:
        json.dump({value: list(key) for key, value in leaves.items()}, stream, indent=0)
    script = os.path.join(folder, "prove.ys")
    with open(script, "w") as stream:
        stream.write("read_verilog cones.v\nproc\nopt_clean\n"
                     "equiv_make gold gate equiv\nhierarchy -top equiv\n"
                     "equiv_simple\nequiv_status\n")
    log = os.path.join(folder, "prove.log")
    with open(log, "w") as stream:
        subprocess.run(["yosys", "-q", "-l", "prove.log.full", "prove.ys"], cwd=folder, stdout=stream,
                       stderr=subprocess.STDOUT, check=False, env=dict(os.environ, TMPDIR="/tmp"))
    text = open(os.path.join(folder, "prove.log.full")).read()
    if not re.search(r"Found (a total of )?\d+ (unproven )?\$equiv cells", text):
        raise RuntimeError(f"the proof did not run; see {folder}/prove.log.full")
    # equiv_status prints each unproven cell with its gold and gate signals
    unproven = set(re.findall(r"Unproven \$equiv \S+ \\(e\d+)_gold", text))
    summary = re.findall(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven", text, re.S)
    return {end: out not in unproven for (out, _), (end, _) in zip(outputs, ends)}, summary


def module_of(end):
    name = end[1]
    for module in CHANGED_MODULES:
        if name.startswith(module):
            return module[:-1]
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = open(os.path.join(args.out, "cones.txt"), "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    lef = nl.read_lefs(args.lef)
    old = nl.Netlist(args.old, lef)
    new = nl.Netlist(args.new, lef)
    layout = nl.Netlist(args.layout, lef)
    table = nl.Signatures()
    sig_old, sig_new, sig_layout = table.of(old), table.of(new), table.of(layout)
    ends_old = table.endpoints(old, sig_old)
    ends_new = table.endpoints(new, sig_new)
    ends_layout = table.endpoints(layout, sig_layout)

    # 1. changed cones, 1.0 against 1.1
    counts = collections.Counter()
    changed = []
    for end in sorted(set(ends_old) | set(ends_new), key=str):
        before, after = ends_old.get(end), ends_new.get(end)
        if before == after:
            continue
        kind = "added" if before is None else "removed" if after is None else "changed"
        counts[(module_of(end), kind)] += 1
        changed.append((end, kind))
    say(f"cones: {len(ends_old)} endpoints in 1.0, {len(ends_new)} in 1.1 (register inputs, macro inputs, outputs)")
    for (module, kind), count in sorted(counts.items()):
        say(f"cones: {module} {kind} {count}")
    released = sum(1 for end, kind in changed if kind == "changed" and ends_layout.get(end) == ends_old.get(end))
    say(f"cones: the released layout's cone has the 1.0 signature at {released} of the "
        f"{sum(1 for _, kind in changed if kind == 'changed')} changed endpoints")

    # 2. each changed cone against the layout's, by SAT
    functions = read_functions(args.lib)
    to_prove = []
    missing = []
    for end, kind in changed:
        if kind != "changed":
            continue
        if end not in ends_layout:
            missing.append(end)
            continue
        to_prove.append((end, (net_of(layout, end), net_of(new, end))))
    if missing:
        raise SystemExit(f"cones: {len(missing)} changed endpoints are not in the layout, such as {missing[:3]}")
    equal, summary = prove(args.out, functions, layout, new, to_prove, args.threads)
    say(f"cones: SAT on {len(to_prove)} changed cones against the released layout's: {summary}")
    by_module = collections.Counter((module_of(end), result) for end, result in equal.items())
    for (module, result), count in sorted(by_module.items()):
        say(f"cones: {module} {'equal (restructured only; released logic kept)' if result else 'differ (copied from 1.1)'} {count}")
    outside = [end for end, result in equal.items() if not result and module_of(end) == "other"]
    if outside:
        say(f"cones: WARNING {len(outside)} cones outside {', '.join(CHANGED_MODULES)} differ in function: {outside[:5]}")
    with open(os.path.join(args.out, "changed.txt"), "w") as stream:
        for end, kind in changed:
            result = "" if kind != "changed" else " equal" if equal[end] else " differs"
            stream.write(f"{kind}{result}\t{module_of(end)}\t{' '.join(end[1:])}\n")

    # 3. the patch
    targets = [end for end, result in equal.items() if not result]
    added = [end for end, kind in changed if kind == "added"]
    removed = [end for end, kind in changed if kind == "removed"]
    # released nets that equal new ones in function serve in their place: the
    # same vectors in random simulation, then proved by SAT, round by round
    simulator = Simulator(functions)
    vec_new, vec_layout = simulator.run(new, "new"), simulator.run(layout, "layout")
    refuted = set()
    folder = os.path.join(args.out, "matches")
    os.makedirs(folder, exist_ok=True)
    for attempt in range(8):
        patch = Patch(table, new, sig_new, layout, sig_layout, vec_new, vec_layout, refuted)
        patch.run(targets, added, removed)
        if not patch.tentative:
            break
        pairs = [(("pair", index), pair) for index, pair in enumerate(patch.tentative)]
        proved, summary = prove(folder, functions, layout, new, pairs, args.threads)
        wrong = [pair for (key, pair) in pairs if not proved[key]]
        say(f"patch: round {attempt + 1}: {len(pairs)} released nets equal new ones by simulation, "
            f"{len(pairs) - len(wrong)} proved")
        if not wrong:
            break
        refuted |= set(wrong)
    else:
        raise SystemExit("patch: matches still refuted after 8 rounds")
    patch.write(os.path.join(args.out, "patch.txt"))
    say(f"patch: {len(targets)} changed and {len(added)} new endpoints; {len(patch.new_registers)} new registers, "
        f"{len(patch.new_gates)} new gates, {len(patch.reused)} released nets reused, "
        f"{len(patch.removed)} released gates swept, {len(patch.new_nets)} new nets")
    cells = collections.Counter(nl.function_of(master) for master in patch.new_gates.values())
    say("patch: new gates " + " ".join(f"{name} {count}" for name, count in cells.most_common()))
    cells = collections.Counter(nl.function_of(layout.insts[name][0]) for name in patch.removed)
    say("patch: swept gates " + " ".join(f"{name} {count}" for name, count in cells.most_common()))
    report.close()


def net_of(design, end):
    if end[0] == "reg":
        name = design.registers()[end[1]]
        return design.insts[name][1].get("D")
    if end[0] == "pin":
        return design.insts[end[1]][1].get(end[2])
    return end[1]


class Patch:
    def __init__(self, table, new, sig_new, layout, sig_layout, vec_new=None, vec_layout=None, refuted=()):
        self.vec_new = vec_new or {}
        self.refuted = set(refuted)
        self.tentative = []  # (released net, new netlist net): equal by simulation, for SAT
        self.by_vec = {}
        for net, vector in (vec_layout or {}).items():
            if net in (nl.CONST0, nl.CONST1) or not self.usable_net(layout, net):
                continue
            loads = len(layout.loads.get(net, []))
            best = self.by_vec.get(vector)
            if best is None or loads < best[0]:
                self.by_vec[vector] = (loads, net)
        self.table = table
        self.new = new
        self.sig_new = sig_new
        self.layout = layout
        self.sig_layout = sig_layout
        self.lines = []
        self.new_registers = {}
        self.new_gates = {}  # new instance: master
        self.made = {}  # new netlist instance: layout instance
        self.new_nets = set()
        self.reused = set()
        self.removed = []
        self.realized = {}
        # released nets by signature; the one with the fewest loads serves
        self.by_sig = {}
        for net, number in sig_layout.items():
            if number < 0 or net in (nl.CONST0, nl.CONST1) or not self.usable(net):
                continue
            loads = len(layout.loads.get(net, []))
            best = self.by_sig.get(number)
            if best is None or loads < best[0]:
                self.by_sig[number] = (loads, net)
        # nets of the new netlist by signature: driven by a gate or a leaf, not a buffer
        self.new_by_sig = {}
        for net, number in sig_new.items():
            driver = new.driver.get(net)
            if driver is None:
                continue
            rank = 1
            if driver[0] not in ("<port>", "<assign>"):
                master = new.insts[driver[0]][0]
                rank = 2 if nl.function_of(master) in ("BUF",) else 0
            best = self.new_by_sig.get(number)
            if best is None or rank < best[0]:
                self.new_by_sig[number] = (rank, net)
        self.registers_new = new.registers()
        self.registers_layout = layout.registers()

    def usable(self, net):
        return self.usable_net(self.layout, net)

    @staticmethod
    def usable_net(layout, net):
        """released nets that new logic may tap: not clock, scan or supply nets"""
        if net.startswith(("clknet_", "clk_", "scan_", "net_scan")) or net.endswith("_scan"):
            return False
        if net not in layout.loads and net not in layout.outputs:
            return False
        driver = layout.driver.get(net)
        if driver and driver[0] != "<port>" and driver[0] != "<assign>":
            name = driver[0]
            if name.startswith(("clk", "port_")):
                return name.startswith("port_")
        return True

    def emit(self, *fields):
        self.lines.append("\t".join(fields))

    def run(self, targets, added, removed):
        if removed:
            raise SystemExit(f"patch: registers removed by 1.1 are not handled: {removed[:5]}")
        # new registers first, so that their outputs are leaves like the others
        for end in added:
            if end[0] != "reg":
                raise SystemExit(f"patch: a new endpoint that is not a register: {end}")
            name = self.registers_new[end[1]]
            master = self.new.insts[name][0]
            found = re.match(r"^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$", master)
            if not found:
                raise SystemExit(f"patch: no scan twin for {master} ({name})")
            edge, drive, vt = found.groups()
            twin = f"SDF{edge}x{drive}_ASAP7_75t_{vt}"
            self.emit("inst", name, twin)
            self.emit("register", name)
            self.new_registers[name] = twin
            self.new_gates[name] = twin
            self.made[name] = name
            qn = self.new.insts[name][1].get("QN")
            if qn is not None:
                net = self.make_net(qn)
                self.emit("connect", name, "QN", net)
                self.realized[self.sig_new[qn]] = net
        self.loads = collections.defaultdict(set)
        for net, pins in self.layout.loads.items():
            self.loads[net] = set(pins)
        for end in targets + added:
            net = net_of(self.new, end)
            source = self.realize(self.sig_new[net])
            if end[0] == "reg":
                inst = self.registers_layout.get(end[1]) or self.registers_new[end[1]]
                pin = "D"
            elif end[0] == "pin":
                inst, pin = end[1], end[2]
            else:
                raise SystemExit(f"patch: a changed output port is not handled: {end}")
            if inst in self.layout.insts:
                old = self.layout.insts[inst][1].get(pin)
                if old == source:
                    continue
                if old is not None:
                    self.emit("disconnect", inst, pin)
                    self.loads[old].discard((inst, pin))
            self.emit("connect", inst, pin, source)
            self.loads[source].add((inst, pin))
        self.sweep()

    def make_net(self, new_net):
        name = PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", new_net).strip("_")
        while name in self.new_nets or name in self.layout.driver or name in self.layout.loads:
            name += "_"
        self.new_nets.add(name)
        self.emit("net", name)
        return name

    def realize(self, number):
        """a layout net that carries the signature, made if need be"""
        if number in self.realized:
            return self.realized[number]
        if number in self.by_sig:
            net = self.by_sig[number][1]
            self.reused.add(net)
            self.realized[number] = net
            return net
        if number not in self.new_by_sig:
            raise SystemExit(f"patch: no net of the new netlist carries {self.table.describe(number)}")
        new_net = self.new_by_sig[number][1]
        vector = self.vec_new.get(new_net)
        if vector is not None and vector in self.by_vec:
            net = self.by_vec[vector][1]
            if (net, new_net) not in self.refuted:
                self.tentative.append((net, new_net))
                self.reused.add(net)
                self.realized[number] = net
                return net
        driver = self.new.driver[new_net]
        if driver[0] in ("<port>", "<assign>"):
            raise SystemExit(f"patch: {new_net} ({driver}) has no counterpart in the layout")
        inst, pin = driver
        master, pins = self.new.insts[inst]
        if nl.REGISTER.match(master) or nl.LEAF_CELLS.match(master):
            raise SystemExit(f"patch: {inst}/{pin} has no counterpart in the layout")
        made = self.made.get(inst)
        if made is None:
            made = PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", inst).strip("_")
            while made in self.layout.insts or made in self.new_gates:
                made += "_"
            self.made[inst] = made
            self.new_gates[made] = master
            self.emit("inst", made, master)
            for other, other_net in sorted(pins.items()):
                if self.new.lef[master].get(other) == "OUTPUT":
                    continue
                source = self.realize(self.sig_new[other_net]) if other_net not in (nl.CONST0, nl.CONST1) \
                    else self.realize(self.table.intern(("C", other_net)))
                self.emit("connect", made, other, source)
                self.loads[source].add((made, other))
        net = self.make_net(new_net)
        self.emit("connect", made, pin, net)
        self.realized[number] = net
        # every output of a multi-output gate is known from now on
        return net

    def sweep(self):
        """released gates whose outputs drive nothing any more, to the leaves"""
        removed = set()
        pending = set(self.reused_candidates())
        while pending:
            inst = pending.pop()
            if inst in removed or inst not in self.layout.insts:
                continue
            master, pins = self.layout.insts[inst]
            if nl.REGISTER.match(master) or nl.LEAF_CELLS.match(master) or nl.PHYSICAL.match(master):
                continue
            if inst.startswith(("clk", "port_")):
                continue
            outputs = [net for pin, net in pins.items() if self.layout.lef[master].get(pin) == "OUTPUT"]
            if not outputs:
                continue
            if any(self.loads.get(net) or net in self.layout.outputs for net in outputs):
                continue
            removed.add(inst)
            for pin, net in pins.items():
                if self.layout.lef[master].get(pin) != "OUTPUT":
                    self.loads[net].discard((inst, pin))
                    driver = self.layout.driver.get(net)
                    if driver and driver[0] in self.layout.insts:
                        pending.add(driver[0])
        self.removed = sorted(removed)
        for inst in self.removed:
            self.emit("remove", inst)

    def reused_candidates(self):
        """drivers of the nets that lost a load"""
        found = set()
        for line in self.lines:
            fields = line.split("\t")
            if fields[0] == "disconnect":
                net = self.layout.insts[fields[1]][1].get(fields[2])
                driver = self.layout.driver.get(net)
                if driver and driver[0] in self.layout.insts:
                    found.add(driver[0])
        return found

    def write(self, path):
        with open(path, "w") as stream:
            stream.write("\n".join(self.lines) + "\n")


if __name__ == "__main__":
    main()

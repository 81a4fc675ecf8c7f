#!/usr/bin/env python3
"""Power tables of one signed-off level, read from the sign-off outputs."""

import argparse
import glob
import json
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
LOW_LOAD = 0.25
TOLERANCE = 0.01


class PowerError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path}: missing")
    return path


def read_table(path):
    rows = []
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise PowerError(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise PowerError(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                values = [float(fields[i]) for i in index[2:]]
            except ValueError:
                raise PowerError(f"{path}:{number}: cannot parse {line.strip()!r}")
            rows.append((fields[index[0]], fields[index[1]], *values))
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


def read_groups(path):
    groups = {}
    clocks = []
    finished = False
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or line.startswith("[WARNING") or line.startswith("[INFO"):
                continue
            if words[0] == "GROUP" and len(words) == 3:
                groups.setdefault(words[2], set()).add(words[1])
            elif words[0] == "CLOCK" and len(words) == 4:
                clocks.append((words[1], float(words[2]), int(words[3])))
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                raise PowerError(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not finished:
        raise PowerError(f"{path}: the clock report did not finish")
    return groups, clocks


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    setter = False
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match and not setter:
                name = match.group(1).replace("\\", "")
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise PowerError(f"{path}:{number}: cannot parse {line!r}")
            elif line.startswith("foreach {objects setter}"):
                setter = True
            elif setter and (line.startswith(" ") or line == "}"):
                continue
            else:
                raise PowerError(f"{path}:{number}: cannot parse {line!r}")
    if not setter:
        raise PowerError(f"{path}: the loop that sets the activities is missing")
    return activity


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+)|([()\[\]{}.,;:])|(\S)")


def tokens(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        if match.group(5):
            raise PowerError(f"{path}: cannot parse at {text[match.start():match.start() + 40]!r}")
        yield match.group(1) or match.group(2) or match.group(3) or match.group(4)


def read_netlist(path):
    """Instances as name -> (cell, {pin: [nets]}), with bus bits as 'net[3]'."""
    with open(need(path)) as stream:
        words = list(tokens(stream.read(), path))
    instances = {}
    ports = set()
    position = 0

    def expect(token):
        nonlocal position
        if words[position] != token:
            raise PowerError(f"{path}: expected {token!r}, found {words[position]!r}")
        position += 1

    def statement_end():
        nonlocal position
        while words[position] != ";":
            position += 1
        position += 1

    def net():
        nonlocal position
        name = words[position]
        position += 1
        if words[position] == "[":
            name += "[" + words[position + 1] + "]"
            position += 3
        return name

    while position < len(words):
        word = words[position]
        if word == "module":
            statement_end()
        elif word == "endmodule":
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if words[position] == "[":
                width = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while True:
                name = words[position]
                position += 1
                if word != "wire":
                    if width:
                        low, high = sorted(width)
                        ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        ports.add(name)
                if words[position] == ";":
                    position += 1
                    break
                expect(",")
        elif word == "assign":
            raise PowerError(f"{path}: assign statements are not read")
        else:
            cell = word
            name = words[position + 1]
            position += 2
            expect("(")
            pins = {}
            while words[position] != ")":
                expect(".")
                pin = words[position]
                position += 1
                expect("(")
                nets = []
                if words[position] == "{":
                    position += 1
                    while words[position] != "}":
                        nets.append(net())
                        if words[position] == ",":
                            position += 1
                    position += 1
                elif words[position] != ")":
                    nets.append(net())
                expect(")")
                pins[pin] = nets
                if words[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            instances[name] = (cell, pins)
    return instances, ports


def read_liberty(path):
    """Cells of a Liberty file with their internal_power groups."""
    with open(need(path)) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S).replace("\\\n", " ")
    cells = {}
    stack = []
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if not line:
            continue
        opening = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{$", line)
        if opening:
            kind, argument = opening.group(1), opening.group(2).strip().strip('"')
            stack.append([kind, argument, {}])
            if kind == "cell":
                cells[argument] = []
            elif kind == "internal_power":
                pin = next((group[1] for group in reversed(stack) if group[0] in ("pin", "bus")), "")
                cell = next((group[1] for group in stack if group[0] == "cell"), "")
                if cell:
                    cells[cell].append({"pin": pin, "when": "", "rise": [], "fall": []})
            continue
        if line == "}":
            if not stack:
                raise PowerError(f"{path}:{number}: unbalanced brace")
            stack.pop()
            continue
        attribute = re.match(r'(\w+)\s*:\s*(.*?)\s*;?$', line)
        values = re.match(r'values\s*\((.*)\)\s*;?$', line)
        simple = re.match(r'\w+\s*\(.*\)\s*;?$', line)
        if values:
            inner = [group[0] for group in stack]
            if "internal_power" in inner and inner[-1] in ("rise_power", "fall_power"):
                cell = next(group[1] for group in stack if group[0] == "cell")
                numbers = [float(v) for v in re.findall(r"[-+0-9.eE]+", values.group(1))]
                cells[cell][-1][inner[-1][:4]] = numbers
        elif attribute:
            if attribute.group(1) == "when" and stack and stack[-1][0] == "internal_power":
                cell = next(group[1] for group in stack if group[0] == "cell")
                cells[cell][-1]["when"] = attribute.group(2).strip('"')
        elif not simple:
            raise PowerError(f"{path}:{number}: cannot parse {line!r}")
    if stack:
        raise PowerError(f"{path}: unbalanced brace at the end")
    return cells


def read_allowance(path):
    with open(need(path), "rb") as stream:
        limits = tomllib.load(stream)
    allowance = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowance, dict):
        raise PowerError(f"{path}: no [power] macro_mw table")
    return allowance


def split_name(name):
    """Module path and register of an instance, or (None, None) for a flat name."""
    depth = 0
    cut = -1
    for position, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            cut = position
    if cut < 0:
        return None, None
    leaf = name[cut + 1:].split("$")[0]
    return name[:cut], re.sub(r"\[\d+\]", "", leaf)


def collapse(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def prefix(name):
    word = re.match(r"[A-Za-z]*", name).group(0)
    return word or "flat logic"


def is_buffer(cell):
    return re.match(r"(BUF|INV|CKINV|HB)", cell) is not None


def is_gate(cell):
    return cell.startswith("ICG")


class Level:
    def __init__(self, folder, macro_cells, full=True):
        self.folder = folder
        try:
            self.report = json.load(open(need(os.path.join(folder, "report.json"))))
        except json.JSONDecodeError as error:
            raise PowerError(f"{folder}/report.json: {error}")
        self.figures = self.report.get("figures")
        if not isinstance(self.figures, dict):
            raise PowerError(f"{folder}/report.json: no figures")
        self.rows = read_table(os.path.join(folder, "power", "instances.tsv"))
        if not full:
            return
        self.groups, self.clocks = read_groups(os.path.join(folder, "power", "clocks.log"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.instances, self.ports = read_netlist(os.path.join(folder, "layout", "final.v"))
        self.power = {row[0]: row for row in self.rows}
        self.macro_cells = macro_cells
        for name, (cell, _) in self.instances.items():
            if name not in self.power:
                raise PowerError(f"{folder}: {name} of the netlist is not in the instance table")

    def figure(self, key):
        if key not in self.figures:
            raise PowerError(f"{self.folder}/report.json: no figure {key}")
        return self.figures[key]

    def rate(self, pin):
        if pin not in self.activity:
            raise PowerError(f"{self.folder}: no activity for {pin}")
        return self.activity[pin][0]

    def kind(self, name, cell):
        if cell in self.macro_cells:
            return "macro"
        kinds = self.groups.get(name, set())
        if "sequential" in kinds:
            return "sequential"
        if "clock" in kinds:
            return "clock"
        return "combinational"

    def is_flop(self, name, cell):
        return cell not in self.macro_cells and "sequential" in self.groups.get(name, set()) and not is_gate(cell)

    def trace_clocks(self):
        """Walk every clock from its port through buffers, inverters and gates."""
        loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS and cell not in self.macro_cells:
                    continue
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))
        self.tree = {}
        self.sinks = {}
        self.gate_flops = {}
        self.other_loads = []
        for source, _, _ in self.clocks:
            if source not in self.ports:
                raise PowerError(f"{self.folder}: clock source {source} is not a port")
            todo = [(source, 0, None)]
            while todo:
                net, level, gate = todo.pop()
                for name, pin in loads.get(net, []):
                    cell, pins = self.instances[name]
                    if is_buffer(cell) and pin == "A":
                        self.tree[name] = (source, level + 1)
                        todo.append((pins["Y"][0], level + 1, gate))
                    elif is_gate(cell) and pin == "CLK":
                        self.tree[name] = (source, level)
                        self.gate_flops.setdefault(name, [])
                        todo.append((pins["GCLK"][0], level, name))
                    elif self.is_flop(name, cell) and pin == "CLK":
                        self.sinks[name] = (source, level, gate)
                        if gate:
                            self.gate_flops[gate].append(name)
                    elif cell in self.macro_cells:
                        self.sinks[f"{name}.{pin}"] = (source, level, gate)
                    elif is_gate(cell) and pin == "SE":
                        continue
                    else:
                        self.other_loads.append((source, name, pin))

    def flop_rows(self):
        flops = []
        self.unclocked = []
        for name, cell, *_, total in self.rows:
            if not self.is_flop(name, cell):
                continue
            clock = self.rate(f"{name}.CLK")
            if name not in self.sinks:
                # spare flops have their clock pin tied off
                if clock:
                    raise PowerError(f"{self.folder}: flop {name} toggles but is reached by no clock")
                self.unclocked.append(name)
                continue
            source, level, gate = self.sinks[name]
            outputs = [pin for pin in ("Q", "QN") if f"{name}.{pin}" in self.activity]
            if not outputs:
                raise PowerError(f"{self.folder}: no output activity for flop {name}")
            data = max(self.rate(f"{name}.{pin}") for pin in outputs)
            module, register = split_name(name)
            flops.append({"name": name, "module": module, "register": register, "source": source,
                          "root": self.rate(source), "clock": clock, "data": data, "gate": gate,
                          "power": total})
        return flops


def mw(watts):
    return f"{watts * 1e3:.3f}"


def literal(text):
    return f"``{text}``"


def table(title, header, rows, out):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.append(title)
    out.append("-" * len(title))
    out.append("")
    out.append(rule)
    out.append("  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in cells[1:]:
        out.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    out.append(rule)
    out.append("")


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference) + 1e-9


def report_level(level, chain, allowance, out):
    failures = []
    name = level.report.get("name", os.path.basename(level.folder))

    # power by level
    own = [row for row in level.rows if row[1] not in level.macro_cells]
    own_total = sum(row[5] for row in own)
    standins = [row for row in level.rows if row[1] in level.macro_cells and (chain is None or row[1] != chain.top)]
    standin_total = sum(row[5] for row in standins)
    rows = []
    block = own_total + standin_total
    if chain:
        chains = [row for row in level.rows if row[1] == chain.top]
        chain_total = sum(row[5] for row in chain.rows)
        extra = sum(allowance.get(row[1], 0.0) for row in standins) * 1e-3
        missing = sorted({row[1] for row in standins} - set(allowance))
        if missing:
            failures.append(f"no allowance for {', '.join(missing)}")
        rows.append(["L1", "chain", literal(chain.name), "1", mw(chain_total)])
        rows.append(["L2", "four chains", literal(chain.name), str(len(chains)), mw(chain_total * len(chains))])
        rows.append(["L3", "top's own cells", literal(name), str(len(own)), mw(own_total)])
        rows.append(["L4", "SRAM stand-ins", ", ".join(sorted({literal(row[1]) for row in standins})),
                     str(len(standins)), mw(standin_total)])
        rows.append(["L5", "allowance", "limits file", str(len(standins)), mw(extra)])
        block += chain_total * len(chains) + extra
        logic = chain_total * len(chains) + own_total
        rows.append(["L6", "block", "", "", mw(block)])
        rows.append(["L7", "logic (L2 + L3)", "", "", mw(logic)])
        macro = standin_total + chain_total * len(chains) + extra
        if not close(macro * 1e3, level.figure("macro_power_mw")):
            failures.append(f"macros {macro * 1e3:.3f} mW, sign-off {level.figure('macro_power_mw'):.3f} mW")
    else:
        rows.append(["L1", "chain", literal(name), str(len(own)), mw(own_total)])
    table("Power by level", ["row", "part", "from", "instances", "mW"], rows, out)
    if not close(block * 1e3, level.figure("power_mw")):
        failures.append(f"block {block * 1e3:.3f} mW, sign-off {level.figure('power_mw'):.3f} mW")

    # power by kind
    kinds = {}
    for row in level.rows:
        kind = level.kind(row[0], row[1])
        kinds[kind] = kinds.get(kind, 0.0) + row[5]
    sums = [sum(row[i] for row in level.rows) for i in (2, 3, 4)]
    rows = []
    for key, label, value in [("clock_power_mw", "clock tree", kinds.get("clock", 0.0)),
                              ("sequential_power_mw", "sequential", kinds.get("sequential", 0.0)),
                              ("combinational_power_mw", "combinational", kinds.get("combinational", 0.0)),
                              ("internal_power_mw", "internal", sums[0]),
                              ("switching_power_mw", "switching", sums[1]),
                              ("leakage_power_mw", "leakage", sums[2])]:
        reference = level.figure(key)
        good = close(value * 1e3, reference)
        if not good:
            failures.append(f"{label} {value * 1e3:.3f} mW, sign-off {reference:.3f} mW")
        rows.append([f"K{len(rows) + 1}", label, mw(value), f"{reference:.3f}", "yes" if good else "NO"])
    table("Power by kind", ["row", "kind", "table mW", "sign-off mW", "within 1%"], rows, out)
    out.append("Internal, switching and leakage are summed over every row of the instance table, "
               "SRAM stand-ins included.")
    out.append("")

    # clock tree
    level.trace_clocks()
    flops = level.flop_rows()
    cells = {}
    for instance, (source, depth) in level.tree.items():
        cell = level.instances[instance][0]
        entry = cells.setdefault(cell, [0, 0.0])
        entry[0] += 1
        entry[1] += level.power[instance][5]
    rows = [[literal(cell), count, mw(power)] for cell, (count, power) in sorted(cells.items())]
    table("Clock tree cells", ["cell", "count", "mW"], rows, out)
    rows = []
    for source, _, _ in level.clocks:
        depths = [depth for sink, (root, depth, _) in level.sinks.items() if root == source]
        stages = [instance for instance, (root, _) in level.tree.items()
                  if root == source and not is_gate(level.instances[instance][0])]
        gates = [instance for instance, (root, _) in level.tree.items()
                 if root == source and is_gate(level.instances[instance][0])]
        power = sum(level.power[instance][5] for instance, (root, _) in level.tree.items() if root == source)
        rows.append([literal(source), f"{level.rate(source):.4g}", len(depths), len(stages), len(gates),
                     f"{min(depths, default=0)}-{max(depths, default=0)}", mw(power)])
    table("Clock trees", ["clock", "edges/s", "sinks", "buffers", "gates", "levels", "mW"], rows, out)
    clock_group = {instance for instance, kinds in level.groups.items() if "clock" in kinds and "sequential" not in kinds}
    tree_power = sum(level.power[instance][5] for instance in level.tree)
    out.append(f"The traced trees hold {len(level.tree)} cells ({mw(tree_power)} mW); sign-off's clock kind holds "
               f"{len(clock_group)} cells, {len(clock_group - set(level.tree))} of them outside the traced trees "
               f"and {len(set(level.tree) - clock_group)} traced cells outside it. "
               f"Levels count the buffers and inverters between the port and a sink. "
               f"{len(level.other_loads)} clock net loads are neither tree cells, flops nor macros.")
    out.append("")
    for source, instance, pin in level.other_loads:
        out.append(f"* {literal(source)} reaches {literal(instance + '.' + pin)}")
    if level.other_loads:
        out.append("")

    # clock gates
    rows = []
    for number, gate in enumerate(sorted(level.gate_flops), 1):
        behind = level.gate_flops[gate]
        registers = sorted({f"{split_name(flop)[1]}" for flop in behind})
        share = level.rate(f"{gate}.GCLK") / level.rate(f"{gate}.CLK") if level.rate(f"{gate}.CLK") else 0.0
        rows.append([f"G{number}", literal(gate.rsplit(".", 1)[0]), len(behind), f"{share:.4f}",
                     mw(level.power[gate][5]), ", ".join(registers) or "none"])
    table("Clock gates", ["row", "gate", "flops", "open", "gate mW", "registers behind"], rows, out)

    # modules and cells without a module
    modules = {}
    loose = {}
    for instance, cell, *_, total in level.rows:
        if cell in level.macro_cells:
            continue
        module, _ = split_name(instance)
        if module is None:
            entry = loose.setdefault(prefix(instance), [0, 0.0, set()])
            entry[0] += 1
            entry[1] += total
            entry[2].add(level.kind(instance, cell))
            continue
        gate = is_gate(cell)
        if gate and "." in module and module.rsplit(".", 1)[1].endswith("_gate"):
            module = module.rsplit(".", 1)[0]
        entry = modules.setdefault(collapse(module), {"flops": 0, "flop": 0.0, "gates": 0, "gate": 0.0, "other": 0,
                                                      "rest": 0.0, "copies": set()})
        entry["copies"].add(module)
        if level.is_flop(instance, cell):
            entry["flops"] += 1
            entry["flop"] += total
        elif gate:
            entry["gates"] += 1
            entry["gate"] += total
        else:
            entry["other"] += 1
            entry["rest"] += total
    rows = []
    for number, (module, entry) in enumerate(sorted(modules.items()), 1):
        rows.append([f"M{number}", literal(module), len(entry["copies"]), entry["flops"], mw(entry["flop"]),
                     entry["gates"], mw(entry["gate"]), entry["other"],
                     mw(entry["flop"] + entry["gate"] + entry["rest"])])
    table("Power by module", ["row", "module", "copies", "flops", "flop mW", "gates", "gate mW", "other", "mW"],
          rows, out)
    rows = []
    for number, (word, (count, total, kinds)) in enumerate(sorted(loose.items(), key=lambda item: -item[1][1]), 1):
        rows.append([f"U{number}", literal(word), count, ", ".join(sorted(kinds)), mw(total)])
    table("Cells without a module name", ["row", "name prefix", "cells", "kind", "mW"], rows, out)
    named = sum(entry["flop"] + entry["gate"] + entry["rest"] for entry in modules.values())
    unnamed = sum(entry[1] for entry in loose.values())
    out.append(f"A cell belongs to a module only when its instance name carries a hierarchical path; a gate "
               f"(``u_*_gate.u_icg``) counts with the module that holds it. Every other cell is listed by the "
               f"letters its name begins with and given to no module. The module rows sum to {mw(named)} mW and "
               f"the rest to {mw(unnamed)} mW, together {mw(named + unnamed)} mW of the level's own cells.")
    out.append("")

    # gating efficiency
    rows = []
    by_module = {}
    for flop in flops:
        by_module.setdefault(collapse(flop["module"]) if flop["module"] else "(no module)", []).append(flop)
    total_clock = total_root = 0.0
    for number, (module, members) in enumerate(sorted(by_module.items()), 1):
        clock = sum(flop["clock"] for flop in members)
        root = sum(flop["root"] for flop in members)
        total_clock += clock
        total_root += root
        gated = sum(1 for flop in members if flop["gate"])
        rows.append([f"E{number}", literal(module), len(members), gated, f"{1 - clock / root:.3f}" if root else "-"])
    rows.append(["", "all flops", len(flops), sum(1 for flop in flops if flop["gate"]),
                 f"{1 - total_clock / total_root:.3f}" if total_root else "-"])
    table("Gating efficiency", ["row", "module", "flops", "behind a gate", "cycles gated"], rows, out)

    # registers by power
    registers = {}
    for flop in flops:
        key = collapse(f"{flop['module']}.{flop['register']}" if flop["module"] else flop["name"].split("$")[0])
        entry = registers.setdefault(key, {"bits": 0, "power": 0.0, "gate": set(), "low": 0, "loads": [],
                                           "low power": 0.0, "copies": set()})
        entry["bits"] += 1
        entry["power"] += flop["power"]
        entry["copies"].add(flop["module"])
        entry["gate"].add(collapse(flop["gate"].rsplit(".", 1)[0]) if flop["gate"] else "none")
        cycles = flop["clock"] / 2
        loads = flop["data"] / cycles if cycles else 0.0
        entry["loads"].append(loads)
        if loads < LOW_LOAD:
            entry["low"] += 1
            entry["low power"] += flop["power"]
    ranked = sorted(registers.items(), key=lambda item: -item[1]["power"])
    rows = [[f"R{number}", literal(key), len(entry["copies"]), entry["bits"], mw(entry["power"]),
             ", ".join(sorted(entry["gate"]))]
            for number, (key, entry) in enumerate(ranked[:10], 1)]
    table("Registers by power (top ten)", ["row", "register", "copies", "bits", "mW", "gate"], rows, out)

    # low-load flops
    rows = []
    low = sorted([(key, entry) for key, entry in ranked if entry["low"]], key=lambda item: -item[1]["low power"])
    for number, (key, entry) in enumerate(low, 1):
        mean = sum(entry["loads"]) / len(entry["loads"])
        rows.append([f"Q{number}", literal(key), entry["bits"], entry["low"], f"{mean:.3f}",
                     ", ".join(sorted(entry["gate"])), mw(entry["low power"])])
    table("Flops loading in fewer than a quarter of their clock cycles",
          ["row", "register", "bits", "low bits", "loads/cycle", "gate", "low mW"], rows, out)
    stopped = sum(1 for flop in flops if flop["clock"] == 0)
    low_bits = sum(entry["low"] for _, entry in low)
    low_power = sum(flop["power"] for flop in flops
                    if not flop["clock"] or flop["data"] / (flop["clock"] / 2) < LOW_LOAD)
    out.append(f"Loads per cycle are the output transitions of a flop over the cycles at its own clock pin, "
               f"averaged over every bit of the register, and low mW is the power of the low bits alone. "
               f"{low_bits} of {len(flops)} flops load in fewer than a quarter of their cycles "
               f"({mw(low_power)} mW of flop power); {stopped} flops see no clock edge at the workload and are counted "
               f"among them. {len(level.unclocked)} flops with a tied-off clock pin (spares) are left out of this table "
               f"and of the gating efficiency.")
    out.append("")
    return failures, ranked, name


def report_liberty(level, cells, out):
    rows = []
    for cell in sorted(cells):
        instances = [row for row in level.rows if row[1] == cell]
        if not instances:
            continue
        for group in cells[cell]:
            rows.append([literal(cell), literal(group["pin"]), literal(group["when"]) if group["when"] else "always",
                         "/".join(f"{v:g}" for v in sorted(set(group["rise"]))),
                         "/".join(f"{v:g}" for v in sorted(set(group["fall"])))])
    table("SRAM stand-in internal power groups", ["cell", "pin", "when", "rise", "fall"], rows, out)
    rows = []
    for cell in sorted(cells):
        instances = [row for row in level.rows if row[1] == cell]
        if not instances:
            continue
        clock_pins = {group["pin"] for group in cells[cell] if not group["when"]
                      and group["pin"] in ("clk", "rclk", "wclk")}
        edges = sum(level.rate(f"{row[0]}.{pin}") for row in instances for pin in clock_pins)
        internal = sum(row[2] for row in instances)
        rows.append([literal(cell), len(instances), ", ".join(sorted(clock_pins)), f"{edges / len(instances):.4g}",
                     mw(internal / len(instances)), f"{internal / edges * 1e12:.4f}" if edges else "-"])
    table("SRAM stand-in clock energy", ["cell", "instances", "clock pins", "edges/s each", "internal mW each",
                                         "pJ per edge"], rows, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="sign-off folder of the level")
    parser.add_argument("--chain", help="sign-off folder of the chain, for a top")
    parser.add_argument("--limits", help="limits file with the SRAM allowance, for a top")
    parser.add_argument("--out", required=True, help="report to write")
    arguments = parser.parse_args()

    try:
        libraries = sorted(glob.glob(os.path.join(arguments.level, "power", "macro*.lib")))
        cells = {}
        for path in libraries:
            cells.update(read_liberty(path))
        chain = None
        allowance = {}
        if arguments.chain:
            if not arguments.limits:
                raise PowerError("a top needs --limits for the SRAM allowance")
            allowance = read_allowance(arguments.limits)
            chain = Level(arguments.chain, set(), full=False)
            chain.name = chain.report.get("name")
            chain.top = chain.report.get("top")
            if chain.top not in cells:
                raise PowerError(f"{arguments.level}: no Liberty for the chain cell {chain.top}")
        level = Level(arguments.level, set(cells))
        out = []
        title = f"Power of {level.report.get('name')} at the workload"
        out += [title, "=" * len(title), ""]
        failures, ranked, name = report_level(level, chain, allowance, out)
        if chain:
            if not close(sum(row[5] for row in chain.rows) * 1e3, chain.figure("power_mw")):
                failures.append("the chain's instance table does not sum to its sign-off power")
            report_liberty(level, {cell: groups for cell, groups in cells.items() if cell != chain.top}, out)
    except PowerError as error:
        print(f"POWER-FAIL: {error}", file=sys.stderr)
        return 2

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"{name}: report in {arguments.out}")
    for key, entry in ranked[:10]:
        print(f"  {key:50s} {entry['bits']:4d} bits {entry['power'] * 1e3:7.3f} mW")
    for failure in failures:
        print(f"POWER-FAIL: {failure}", file=sys.stderr)
    if failures:
        return 1
    print("POWER-PASS: kinds and levels within 1% of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Gate-level netlists of the top (the synthesized ones and the layout's
write_verilog), read bit by bit, and structural signatures of every net and
register input, so that two netlists can be compared cone by cone whatever
their gate and net names.

A signature is a number that depends only on the cells' functions (drive
strength and threshold voltage left out) and on the leaves of the cone:
registers (by their RTL name, without the synthesis suffix), input ports,
macro and clock-gate outputs and constants. Buffers are transparent and
inverter pairs cancel, so that repair buffering and resizing leave a
signature as it was."""

import re
import sys

REGISTER = re.compile(r"^(DFF|SDF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
LEAF_CELLS = re.compile(r"^(fakeregfile_|fakeram|spc_chain|ICG)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SYMMETRIC = re.compile(r"^(AND\d|OR\d|NAND\d|NOR\d|XOR2|XNOR2|MAJ|MAJI|FA|HA)$")
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_?$")
FUNCTION = re.compile(r"^(.+?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$")

CONST0 = "<const0>"
CONST1 = "<const1>"


def function_of(master):
    """AO32x1_ASAP7_75t_R -> AO32; masters of other kits or macros stay."""
    found = FUNCTION.match(master)
    if found:
        return found.group(1)
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def register_key(name):
    """A register's RTL name: the instance name without the suffix that
    synthesis gives the kind of flop ($_SDFF_PP0_ and the like)."""
    return SUFFIX.sub("", name)


def read_lefs(paths):
    """{master: {pin: INPUT|OUTPUT|INOUT}} with supply pins left out."""
    pins = {}
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            pins[macro][pin] = direction or "INPUT"
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


PHYSICAL_STATEMENT = re.compile(r"\s*(FILLER|TAPCELL|DECAP)\S*\s+\S+\s*\(\s*\)\s*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[.(){},\[\]:=]")


class Netlist:
    """One flat module: ports, instances and their pins' nets, by bit."""

    def __init__(self, path, lef_pins):
        self.path = path
        self.lef = lef_pins
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.insts = {}  # name: [master, {pin: net}]
        self.assigns = []
        self._read(path)
        self._index()

    def _read(self, path):
        opener = open
        with opener(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        # escaped names end at white space, so a statement ends at a ';' that
        # follows white space or a closing bracket or a plain name
        for statement in re.split(r";(?=\s|$)", text):
            if PHYSICAL_STATEMENT.match(statement):
                continue
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("module", "endmodule"):
                if head == "endmodule" and len(tokens) > 1:
                    tokens = tokens[1:]
                    head = tokens[0]
                else:
                    continue
            if head in ("input", "output", "inout", "wire"):
                self._declare(head, tokens[1:])
            elif head == "assign":
                at = tokens.index("=")
                left = self._bits(tokens[1:at])
                right = self._bits(tokens[at + 1:])
                self.assigns += list(zip(left, right))
            elif len(tokens) >= 3 and tokens[2] == "(":
                self._instance(tokens)
            elif len(tokens) >= 2 and tokens[1] == "(" and head != "module":
                raise ValueError(f"{path}: cannot read {statement.strip()[:80]}")

    def _declare(self, kind, tokens):
        width = None
        if tokens and tokens[0] == "[":
            msb, lsb = int(tokens[1]), int(tokens[3])
            width = (msb, lsb)
            tokens = tokens[5:]
        names = [plain(token) for token in tokens if token != ","]
        for name in names:
            if width:
                self.buses[name] = width
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs += bits
            elif kind == "output":
                self.outputs += bits

    def _bits(self, tokens):
        """The bits of an expression, most significant first."""
        bits = []
        at = 0
        while at < len(tokens):
            token = tokens[at]
            if token in ("{", "}", ","):
                at += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                for i in range(int(size) - 1, -1, -1):
                    bits.append(CONST1 if number >> i & 1 else CONST0)
                at += 1
                continue
            name = plain(token)
            if at + 1 < len(tokens) and tokens[at + 1] == "[":
                if tokens[at + 3] == ":":
                    msb, lsb = int(tokens[at + 2]), int(tokens[at + 4])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                    at += 6
                else:
                    bits.append(f"{name}[{tokens[at + 2]}]")
                    at += 4
                continue
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            else:
                bits.append(name)
            at += 1
        return bits

    def _instance(self, tokens):
        master, name = tokens[0], plain(tokens[1])
        pins = {}
        at = 3
        while at < len(tokens):
            if tokens[at] == ".":
                pin = plain(tokens[at + 1])
                depth, start = 0, at + 2
                end = start
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = self._bits(tokens[start + 1:end])
                known = self.lef.get(master, {})
                if len(bits) == 1 and (pin in known or f"{pin}[0]" not in known):
                    if bits[0] is not None:
                        pins[pin] = bits[0]
                elif bits:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                at = end + 1
            else:
                at += 1
        self.insts[name] = [master, pins]

    def _index(self):
        """drivers and loads of every net"""
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("<port>", port))
        for name, (master, pins) in self.insts.items():
            directions = self.lef.get(master)
            if directions is None:
                raise KeyError(f"{self.path}: no LEF for {master} ({name})")
            for pin, net in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise KeyError(f"{self.path}: {master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            self.driver.setdefault(left, ("<assign>", right))

    def registers(self):
        if not hasattr(self, "_registers"):
            self._registers = {}
            for name, (master, _) in self.insts.items():
                if REGISTER.match(master):
                    key = register_key(name)
                    if key in self._registers:
                        raise ValueError(f"{self.path}: registers {name} and {self._registers[key]} share the name {key}")
                    self._registers[key] = name
        return self._registers


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Signatures:
    """Signatures shared by several netlists: the same number is the same
    cone, whichever netlist it was found in."""

    def __init__(self):
        self.table = {}
        self.keys = []

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.keys)
            self.table[key] = number
            self.keys.append(key)
        return number

    def of(self, netlist):
        """{net: signature} of every net of the netlist"""
        memo = {}
        sys.setrecursionlimit(1000000)

        def net_sig(net):
            found = memo.get(net)
            if found is not None:
                return found
            memo[net] = -1  # a combinational loop reads as a leaf of its own
            memo[net] = value = compute(net)
            return value

        def compute(net):
            if net == CONST0 or net == CONST1:
                return self.intern(("C", net))
            driver = netlist.driver.get(net)
            if driver is None:
                return self.intern(("U", "undriven"))
            name, pin = driver
            if name == "<port>":
                return self.intern(("P", pin))
            if name == "<assign>":
                return net_sig(pin)
            master, pins = netlist.insts[name]
            function = function_of(master)
            if REGISTER.match(master):
                return self.intern(("R", register_key(name), pin))
            if LEAF_CELLS.match(master):
                return self.intern(("M", name, pin))
            if function.startswith("TIELO"):
                return self.intern(("C", CONST0))
            if function.startswith("TIEHI"):
                return self.intern(("C", CONST1))
            inputs = sorted(p for p, d in netlist.lef[master].items() if d != "OUTPUT")
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                return net_sig(pins.get(inputs[0]))
            if function in ("INV", "CKINVDC"):
                inner = net_sig(pins.get("A"))
                key = self.keys[inner] if inner >= 0 else None
                if key and key[0] == "G" and key[1] == "INV":
                    return key[3][0]
                return self.intern(("G", "INV", "Y", (inner,)))
            values = [net_sig(pins.get(p)) if pins.get(p) is not None else self.intern(("U", "open")) for p in inputs]
            if SYMMETRIC.match(function):
                values = sorted(values)
            return self.intern(("G", function, pin, tuple(values)))

        for net in list(netlist.driver) + list(netlist.loads):
            net_sig(net)
        return memo

    def endpoints(self, netlist, sigs):
        """{endpoint: signature}: the data inputs of registers (by RTL name),
        the inputs of macros and clock gates, and the output ports. Scan
        inputs, clocks and scan outputs are left out."""
        ends = {}
        for name, (master, pins) in netlist.insts.items():
            if REGISTER.match(master):
                ends[("reg", register_key(name))] = (edge_of(master), sigs.get(pins.get("D"), -2))
            elif LEAF_CELLS.match(master):
                for pin, direction in netlist.lef[master].items():
                    if direction == "OUTPUT" or pin in CLOCK_PINS.get(function_of(master), ()):
                        continue
                    if pin.startswith(("scan_in", "scan_en")) and master == "spc_chain":
                        continue
                    ends[("pin", name, pin)] = sigs.get(pins.get(pin), -2)
        for port in netlist.outputs:
            if port.startswith("scan_out"):
                continue
            ends[("out", port)] = sigs.get(port, -2)
        return ends

    def describe(self, number, depth=2):
        key = self.keys[number]
        if key[0] != "G" or depth == 0:
            return str(key[:3]) if key[0] != "G" else f"{key[1]}.{key[2]}(...)"
        return f"{key[1]}.{key[2]}({', '.join(self.describe(n, depth - 1) for n in key[3])})"


CLOCK_PINS = {"fakeregfile_64x64": ("rclk", "wclk"), "fakeram7_256x32": ("clk",), "spc_chain": ("clk_core", "rx_fclk"),
              "ICG": ("CLK",)}


def edge_of(master):
    """H for the rising edge, L for the falling one"""
    found = re.match(r"^(DFF|SDF)([HL])", master)
    return found.group(2) if found else "?"


def cone(netlist, nets, stop=None):
    """the gates of the cones behind the nets, up to registers, macros and ports"""
    gates = set()
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if not driver or driver[0] in ("<port>", "<assign>"):
            continue
        name = driver[0]
        master, pins = netlist.insts[name]
        if REGISTER.match(master) or LEAF_CELLS.match(master):
            continue
        gates.add(name)
        for pin, other in pins.items():
            if netlist.lef[master].get(pin) != "OUTPUT":
                pending.append(other)
    return gates

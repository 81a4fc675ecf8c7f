#!/usr/bin/env python3
"""Hold the placed chain and top to the floorplan and scan targets.

Reads the DEF files, the LEF views and the flow's settings, and fails on any
miss or on any file that is missing.
"""

import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail=""):
        print(f"{'PASS' if good else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if good:
            self.passed += 1
        else:
            self.failed += 1
        return good


def read_settings(path, design):
    """Exported variables of a level's settings file, as make would set them."""
    settings = {"BUILD": "build"}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    settings["DESIGN_NAME"] = design
    return settings


def read_lef(paths):
    """Macro sizes, pin directions and pin boxes from LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "boxes": []}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["boxes"].append((layer, *[float(word) for word in words[1:5]]))
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                    macro = None
    return macros


def read_def(path):
    """Die, rows, components, pins, blockages, regions and nets of a DEF file."""
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, count * step / units))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    design["components"] = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        component = {"master": master, "status": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / units,
                             y=int(place.group(3)) / units, orient=place.group(4))
        design["components"][name] = component

    design["pins"] = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.M | re.S):
        name, _, rest = match.groups()
        pin = {"layers": re.findall(r"\+ LAYER (\S+)", rest)}
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            pin.update(x=int(place.group(2)) / units, y=int(place.group(3)) / units)
        pin["special"] = "+ SPECIAL" in rest
        design["pins"][name] = pin

    design["blockages"] = []
    for match in re.finditer(r"- PLACEMENT( \+ SOFT)?[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section("BLOCKAGES")):
        soft, *box = match.groups()
        design["blockages"].append((bool(soft), *(int(value) / units for value in box)))

    design["regions"] = re.findall(r"^\s*- (\S+) ", section("REGIONS"), re.M)

    design["nets"] = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section("NETS"), re.M | re.S):
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|\+ LAYER) (M\d|Pad)\b", section("SPECIALNETS")))
    return design


def snake_of(design, lef):
    """Connections by instance pin, and output pins by net."""
    pin_nets = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            pin_nets[(instance, pin)] = net
    return pin_nets


def clock_port(design, lef, pin_nets, instance):
    """Port and inversion of the clock at a flop, through buffers and gates."""
    inverted = False
    term = (instance, "CLK")
    for _ in range(64):
        net = pin_nets.get(term)
        if net is None:
            return None
        driver = None
        for other, pin in design["nets"][net]:
            if other == "PIN":
                return pin, inverted
            master = design["components"][other]["master"]
            if lef.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                driver = (other, master)
        if driver is None:
            return None
        other, master = driver
        if master.startswith("ICG"):
            term = (other, "CLK")
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            inverted ^= "INV" in master
            term = (other, "A")
        else:
            return None
    return None


def forward(design, pin_nets, net):
    """The net and every net that buffers or inverters repeat it on."""
    nets = []
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net in nets:
            continue
        nets.append(net)
        for instance, pin in design["nets"][net]:
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "A" and re.match(r"(BUF|HB|INV)", master):
                pending.append(pin_nets.get((instance, "Y")))
    return nets


def trace_chains(design, lef, ports, sync_first):
    """Follow each scan_in port through SI and QN to its scan_out port."""
    pin_nets = snake_of(design, lef)
    chains = {}
    for port in ports:
        net = pin_nets.get(("PIN", f"scan_in[{port}]"))
        flops = []
        chains[port] = None
        while net is not None and len(flops) <= len(design["components"]):
            nets = forward(design, pin_nets, net)
            terms = [term for each in nets for term in design["nets"][each]]
            if ("PIN", f"scan_out[{port}]") in terms:
                chains[port] = flops
                break
            following = [instance for instance, pin in terms
                         if pin == "SI" and design["components"].get(instance, {}).get("master", "").startswith("SDF")]
            if len(following) != 1:
                break
            flops.append(following[0])
            net = pin_nets.get((following[0], "QN"))
    return chains, pin_nets


def check_chain_level(results, build, settings):
    """Utilization, pins, scan chains and layers of the chain partition."""
    folder = os.path.join(build, "spc_chain")
    floorplan_def = os.path.join(folder, "floorplan", "floorplan.def")
    place_def = os.path.join(folder, "place", "place.def")
    for path in (floorplan_def, place_def):
        if not results.check(f"chain file {path}", os.path.isfile(path), "missing" if not os.path.isfile(path) else ""):
            return None
    lef = read_lef(standard_lefs())

    # utilization at the floorplan, with the repair allowance of the outline
    floorplan = read_def(floorplan_def)
    core = sum(length * 0.27 for _, _, length in floorplan["rows"])
    cells = sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1]
                for c in floorplan["components"].values() if c["master"] in lef)
    logic = sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1]
                for c in floorplan["components"].values()
                if c["master"] in lef and "WELLTAP" not in lef[c["master"]]["class"])
    allowance = float(settings["REPAIR_ALLOWANCE"])
    target = float(settings["CORE_UTILIZATION"])
    planned = 100 * (cells + allowance * logic) / core
    results.check("chain utilization at the floorplan", abs(planned - target) <= 2.0,
                  f"{planned:.1f}% with the {100 * allowance:.0f}% repair allowance "
                  f"({100 * cells / core:.1f}% of cells and taps), target {target:.0f}%")

    # pins: weight SRAM and core pins north, receive pins south
    design = read_def(place_def)
    _, _, width, height = design["die"]
    north, south, wrong = [], [], []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if abs(pin.get("y", -1) - height) < 0.5:
            north.append(name)
        elif abs(pin.get("y", -1)) < 0.5:
            south.append(name)
        else:
            wrong.append(name)
    receive = [name for name in design["pins"] if name.startswith("rx_")]
    results.check("chain pin sides", not wrong and sorted(south) == sorted(receive),
                  f"{len(north)} north, {len(south)} south, off the edges: {wrong[:5]}")

    lanes = sorted((design["pins"][name]["x"], name) for name in receive if name != "rx_rst_n")
    steps = {round(b[0] - a[0], 3) for a, b in zip(lanes, lanes[1:])}
    clock_index = [name for _, name in lanes].index("rx_fclk")
    results.check("chain receive lanes at one pitch around rx_fclk",
                  len(steps) == 1 and 3 <= clock_index <= len(lanes) - 4,
                  f"pitches {sorted(steps)}, rx_fclk {clock_index + 1} of {len(lanes)}")

    # scan chains
    ports = scan_ports(settings)
    chains = check_scan(results, "chain", design, lef, settings, ports)

    # layers
    results.check("chain routing layers", settings["MAX_ROUTING_LAYER"] == "M5",
                  f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}")
    above = {layer for layer in design["special_layers"] if LAYERS.index(layer) > LAYERS.index("M5")}
    results.check("chain grid at M5 and below", not above, f"shapes on {sorted(above)}" if above else "")
    abstract = os.path.join(folder, "place", "spc_chain.lef")
    if results.check("chain abstract", os.path.isfile(abstract), abstract):
        with open(abstract) as stream:
            used = set(re.findall(r"LAYER (M\d)", stream.read()))
        above = {layer for layer in used if LAYERS.index(layer) > LAYERS.index("M5")}
        results.check("chain abstract at M5 and below", not above, f"layers {sorted(used)}")
    return chains


def scan_ports(settings):
    ports = {}
    for spec in settings["SCAN_CHAINS"].split():
        domain, numbers = spec.split(":")
        for number in numbers.split(","):
            ports[int(number)] = domain
    return ports


def check_scan(results, level, design, lef, settings, ports):
    sync_first = re.compile(settings["SCAN_SYNC_FIRST"])
    limit = int(settings["SCAN_MAX_LENGTH"])
    chains, pin_nets = trace_chains(design, lef, ports, sync_first)
    scan_flops = [name for name, component in design["components"].items()
                  if component["master"].startswith("SDF")]
    total = 0
    for port, domain in sorted(ports.items()):
        flops = chains.get(port)
        if not results.check(f"{level} scan chain {port} is whole", bool(flops),
                             "broken or missing" if not flops else f"{len(flops)} flops"):
            continue
        total += len(flops)
        results.check(f"{level} scan chain {port} length", len(flops) <= limit, f"{len(flops)}, limit {limit}")
        clocks = {clock_port(design, lef, pin_nets, flop) for flop in flops}
        clock_names = {clock[0] if clock else None for clock in clocks}
        results.check(f"{level} scan chain {port} in one domain", clock_names == {domain},
                      f"clocks {sorted(str(name) for name in clock_names)}")
        results.check(f"{level} scan chain {port} end", not sync_first.search(flops[-1]),
                      f"ends on {flops[-1]}")
    results.check(f"{level} scan chains hold every scan flop", total == len(scan_flops),
                  f"{total} in chains, {len(scan_flops)} scan flops")
    plain = [name for name, component in design["components"].items()
             if re.match(r"DFF|DHL|DLL", component["master"])]
    results.check(f"{level} has no flop without scan", not plain, f"{plain[:3]}" if plain else "")
    return chains


def standard_lefs():
    paths = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    paths += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in ("fakeregfile_64x64", "fakeram7_256x32")]
    return paths


def check_top_level(results, build, settings, chain_settings):
    """Channels, macros, keep-outs, pins, scan and layers of the top."""
    place_def = os.path.join(build, "spc_top", "place", "place.def")
    abstract = os.path.join(build, "spc_chain", "place", "spc_chain.lef")
    for path in (place_def, abstract):
        if not results.check(f"top file {path}", os.path.isfile(path), "missing" if not os.path.isfile(path) else ""):
            return
    lef = read_lef(standard_lefs() + [abstract])
    design = read_def(place_def)
    _, _, die_width, die_height = design["die"]
    chain_width, chain_height = lef["spc_chain"]["size"]

    # chains in a row, channels of 10 um at most
    chains = sorted((c["x"], c["y"], name) for name, c in design["components"].items()
                    if c["master"] == "spc_chain")
    results.check("top has four chains", len(chains) == 4, f"{len(chains)}")
    channels = [round(b[0] - a[0] - chain_width, 3) for a, b in zip(chains, chains[1:])]
    results.check("top channels between chains", all(0 < channel <= 10.0 for channel in channels),
                  f"{channels} um")
    results.check("top chains in one row", len({round(y, 3) for _, y, _ in chains}) == 1)

    # macros
    macros = {name: c for name, c in design["components"].items()
              if lef.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    orients = {"N": "R0", "FN": "MY"}
    wrong = [f"{name} {c.get('orient')}" for name, c in macros.items() if c.get("orient") not in orients]
    results.check("top macro orientation R0 or MY", not wrong, f"{len(macros)} macros; {wrong[:4]}")
    core_x = float(settings["CORE_MARGIN_X"])
    core_y = float(settings["CORE_MARGIN_Y"])
    grid = [name for name, c in macros.items() if c["master"] == "spc_chain" and
            (round((c["x"] - core_x) / 0.054, 6) % 1 or round((c["y"] - core_y) / 0.27, 6) % 1)]
    results.check("top chains on the site and row grid", not grid, f"{grid}")
    unfixed = [name for name, c in macros.items() if c["status"] != "FIXED"]
    results.check("top macros fixed", not unfixed, f"{unfixed[:4]}")

    # keep-outs: hard blockages over the channels, soft ones beside SRAM pin edges, regions
    hard = [b for b in design["blockages"] if not b[0]]
    covered = 0
    for (x0, y0, name), (x1, _, _) in zip(chains, chains[1:]):
        gap = (x0 + chain_width, x1)
        if any(b[1] <= gap[0] + 0.01 and b[3] >= gap[1] - 0.01 and b[2] <= y0 + 0.01 and b[4] >= y0 + chain_height - 0.01
               for b in hard):
            covered += 1
    results.check("top channels kept free", covered == len(channels), f"{covered} of {len(channels)} covered")
    srams = {name: c for name, c in macros.items() if c["master"] == "fakeregfile_64x64"}
    soft = {b[1:] for b in design["blockages"] if b[0]}
    groups = {(round(c["x"]), c["orient"]) for c in srams.values()}
    results.check("top rows beside SRAM pin edges kept for repair", len(soft) >= (len(srams) + 1) // 2,
                  f"{len(soft)} soft blockages for {len(srams)} weight SRAMs")
    wanted = {f"out_stage{chain}" for chain in range(4)} | {"west"}
    results.check("top regions for the output stages and the west logic", wanted <= set(design["regions"]),
                  f"{design['regions']}")

    # pins
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}

    def side(pin):
        if abs(pin.get("y", -1) - die_height) < 0.5:
            return "north"
        if abs(pin.get("y", -1)) < 0.5:
            return "south"
        if abs(pin.get("x", -1)) < 0.5:
            return "west"
        return "east"

    # each chain's scan ports under that chain, from SCAN_BLOCKS
    chain_scan = {}
    scan_count = len([p for p in lef["spc_chain"]["pins"] if p.startswith("scan_in[")])
    for spec in settings["SCAN_BLOCKS"].split():
        block, base = spec.split(":")
        for bit in range(int(base), int(base) + scan_count):
            chain_scan[bit] = block

    wrong = []
    for name, pin in pins.items():
        expected = None
        match = re.match(r"(rx_data|rx_frame|rx_fclk|rx_rst_n)(\d)(\[\d+\])?$", name)
        if match:
            expected = "south"
            kind, chain, bit = match.groups()
            chain_pin = lef["spc_chain"]["pins"].get(f"{kind}{bit or ''}")
            x0 = [x for x, _, n in chains if n == f"u_chain{chain}"][0]
            box = chain_pin["boxes"][0] if chain_pin else None
            if box is None or abs(x0 + (box[1] + box[3]) / 2 - pin["x"]) > 0.05:
                wrong.append(f"{name} not under its chain pin")
        elif re.match(r"(out_i|out_q|out_valid|agc_set)(\d)", name):
            expected = "north"
            chain = re.match(r"\D+(\d)", name).group(1)
            x0 = [x for x, _, n in chains if n == f"u_chain{chain}"][0]
            if not x0 - 0.01 <= pin["x"] <= x0 + chain_width + 0.01:
                wrong.append(f"{name} not above chain {chain}")
        elif (scan := re.match(r"scan_(?:in|out)\[(\d+)\]$", name)) and int(scan.group(1)) in chain_scan:
            expected = "south"
            chain = chain_scan[int(scan.group(1))]
            x0 = [x for x, _, n in chains if n == chain][0]
            if not x0 - 0.01 <= pin["x"] <= x0 + chain_width + 0.01:
                wrong.append(f"{name} not under {chain}")
        elif name in ("clk_core", "core_rst_n"):
            expected = "north"
            if name == "clk_core" and abs(pin["x"] - die_width / 2) > 5:
                wrong.append("clk_core not at the north centre")
        elif re.match(r"(reg_|cfg_|agg_in|scan_)", name):
            expected = "west"
        if expected and side(pin) != expected:
            wrong.append(f"{name} {side(pin)}")
    results.check("top pin sides", not wrong, f"{len(pins)} pins; {wrong[:5]}")

    # weight pins of each chain under the channel their SRAM's pin edge faces
    # the top puts each SRAM on the site grid, up to one site (0.054) off
    margin = float(chain_settings["SRAM_PIN_MARGIN"]) + 0.054
    channel = float(chain_settings["SRAM_CHANNEL"])
    far = []
    for name, sram in srams.items():
        chain, index = (int(value) for value in re.search(r"g_chain\\?\[(\d+)\\?\]\.g_wram\\?\[(\d+)\\?\]", name).groups())
        width = lef["fakeregfile_64x64"]["size"][0]
        edge = sram["x"] if sram["orient"] == "N" else sram["x"] + width
        x0 = [x for x, _, n in chains if n == f"u_chain{chain}"][0]
        for pin_name, chain_pin in lef["spc_chain"]["pins"].items():
            match = re.match(r"(wt_\w+)\[(\d+)\]", pin_name)
            if not match:
                continue
            bits = len([p for p in lef["spc_chain"]["pins"] if p.startswith(match.group(1) + "[")])
            count = len([s for s in srams if re.search(rf"g_chain\\?\[{chain}\\?\]\.g_wram", s)])
            if int(match.group(2)) // (bits // count) != index:
                continue
            box = chain_pin["boxes"][0]
            x = x0 + (box[1] + box[3]) / 2
            inside = edge - channel - margin <= x <= edge + margin if sram["orient"] == "N" \
                else edge - margin <= x <= edge + channel + margin
            if not inside:
                far.append(f"u_chain{chain}/{pin_name}")
    results.check("top weight pins under their SRAM's channel", not far, f"{len(far)} off; {far[:3]}")

    # scan: the top's own chains, and each chain port passed to a top port
    ports = scan_ports(settings)
    check_scan(results, "top", design, lef, settings, ports)
    pin_nets = snake_of(design, lef)
    passed = 0
    for spec in settings["SCAN_BLOCKS"].split():
        block, base = spec.split(":")
        for bit in range(6):
            outputs = forward(design, pin_nets, pin_nets.get((block, f"scan_out[{bit}]")))
            driven = any(("PIN", f"scan_out[{int(base) + bit}]") in design["nets"][net] for net in outputs)
            inputs = forward(design, pin_nets, pin_nets.get(("PIN", f"scan_in[{int(base) + bit}]")))
            fed = any((block, f"scan_in[{bit}]") in design["nets"][net] for net in inputs)
            passed += driven and fed
    results.check("top passes every chain's scan ports", passed == 24, f"{passed} of 24")

    # layers
    results.check("top routing layers", settings["MAX_ROUTING_LAYER"] == "M7",
                  f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}")
    above = {layer for layer in design["special_layers"] if LAYERS.index(layer) > LAYERS.index("M7")}
    results.check("top grid at M7 and below", not above and "M7" in design["special_layers"],
                  f"layers {sorted(design['special_layers'])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", choices=["chain", "top", "both"], default="both")
    parser.add_argument("--chain-settings", default="flow/spc_chain.mk")
    parser.add_argument("--top-settings", default="flow/spc_top.mk")
    arguments = parser.parse_args()

    results = Results()
    chain_settings = None
    for path in (arguments.chain_settings, arguments.top_settings):
        results.check(f"settings {path}", os.path.isfile(path), "" if os.path.isfile(path) else "missing")
    if results.failed == 0:
        chain_settings = read_settings(arguments.chain_settings, "spc_chain")
        top_settings = read_settings(arguments.top_settings, "spc_top")
        if arguments.level in ("chain", "both"):
            check_chain_level(results, arguments.build, chain_settings)
        if arguments.level in ("top", "both"):
            check_top_level(results, arguments.build, top_settings, chain_settings)
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed or results.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())

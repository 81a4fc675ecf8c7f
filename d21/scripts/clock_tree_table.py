#!/usr/bin/env python3
"""Clock trees of a routed netlist, traced from their ports: cells, gates,
levels, leaf loads and the power of the traced cells at the workload."""
import argparse
import json
import os
import re
import sys

OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L'}
TOLERANCE = 0.01
BINS = [(1, 1), (2, 4), (5, 8), (9, 16), (17, 32), (33, None)]
TOKEN = re.compile(r'\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+\'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+)'
                   r'|([()\[\]{}.,;:=])|(\S)')


class TreeError(Exception):
    pass


def kind(cell):
    if '_ASAP7_' not in cell:
        return 'macro'
    if re.match(r'(BUF|HB|INV|CKINV)', cell):
        return 'buffer'
    if cell.startswith('ICG'):
        return 'gate'
    if re.match(r'(SDF|DFF|ASYNC_DFF|DHL|DLL)', cell):
        return 'flop'
    return 'combinational'


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise TreeError(f'{path}: {error.strerror}')
    text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
    words = []
    for match in TOKEN.finditer(text):
        if match.group(5):
            raise TreeError(f'{path}: cannot parse at {text[match.start():match.start() + 40]!r}')
        words.append(match.group(1) or match.group(2) or match.group(3) or match.group(4))
    position = 0
    module = None
    closed = False
    ports = set()
    instances = {}

    def take():
        nonlocal position
        if position >= len(words):
            raise TreeError(f'{path}: the netlist ends inside a statement')
        position += 1
        return words[position - 1]

    def expect(token):
        found = take()
        if found != token:
            raise TreeError(f'{path}: expected {token!r}, found {found!r} (token {position})')

    def bit():
        name = take()
        if position < len(words) and words[position] == '[':
            take()
            name += '[' + take() + ']'
            expect(']')
        return name

    while position < len(words):
        word = take()
        if word == 'module':
            if module:
                raise TreeError(f'{path}: more than one module, the netlist must be flat')
            module = take()
            while take() != ';':
                pass
        elif word == 'endmodule':
            closed = True
        elif closed or not module:
            raise TreeError(f'{path}: {word!r} outside a module')
        elif word in ('input', 'output', 'inout', 'wire'):
            width = None
            if words[position] == '[':
                take()
                high = take()
                expect(':')
                low = take()
                expect(']')
                width = sorted((int(high), int(low)))
            while True:
                name = take()
                if word == 'input':
                    if width:
                        ports.update(f'{name}[{index}]' for index in range(width[0], width[1] + 1))
                    else:
                        ports.add(name)
                separator = take()
                if separator == ';':
                    break
                if separator != ',':
                    raise TreeError(f'{path}: expected , or ; after {name}, found {separator!r}')
        elif word == 'assign':
            raise TreeError(f'{path}: assign statements are not read, the netlist must hold cells only')
        else:
            cell = word
            name = take()
            expect('(')
            pins = {}
            while words[position] != ')':
                expect('.')
                pin = take()
                expect('(')
                nets = []
                if words[position] == '{':
                    take()
                    while words[position] != '}':
                        nets.append(bit())
                        if words[position] == ',':
                            take()
                    take()
                elif words[position] != ')':
                    nets.append(bit())
                expect(')')
                pins[pin] = nets
                if words[position] == ',':
                    take()
            expect(')')
            expect(';')
            if name in instances:
                raise TreeError(f'{path}: instance {name} appears twice')
            instances[name] = (cell, pins)
    if not module:
        raise TreeError(f'{path}: no module')
    if not closed:
        raise TreeError(f'{path}: the netlist ends inside module {module}')
    return instances, ports


def read_power(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        raise TreeError(f'{path}: {error.strerror}')
    with stream:
        header = stream.readline().rstrip('\n').split('\t')
        columns = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w']
        missing = [column for column in columns if column not in header]
        if missing:
            raise TreeError(f'{path}: no column {", ".join(missing)}')
        index = [header.index(column) for column in columns]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                rows[fields[index[0]]] = (fields[index[1]], *(float(fields[i]) for i in index[2:]))
            except (IndexError, ValueError):
                raise TreeError(f'{path}:{number}: cannot parse {line.strip()!r}')
    if not rows:
        raise TreeError(f'{path}: no instances')
    return rows


def read_clock_group(path):
    groups = {}
    finished = False
    try:
        stream = open(path)
    except OSError as error:
        raise TreeError(f'{path}: {error.strerror}')
    with stream:
        for line in stream:
            words = line.split()
            if words and words[0] == 'GROUP' and len(words) == 3:
                groups.setdefault(words[2], set()).add(words[1])
            elif line.strip() == 'SCRIPT FINISHED':
                finished = True
    if not finished:
        raise TreeError(f'{path}: the clock report did not finish')
    if not any('clock' in kinds for kinds in groups.values()):
        raise TreeError(f'{path}: no clock-tree cells')
    return {name for name, kinds in groups.items() if 'clock' in kinds and 'sequential' not in kinds}


def trace(instances, ports, clock):
    if clock not in ports:
        raise TreeError(f'clock port {clock} is not an input of the netlist')
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        macro = kind(cell) == 'macro'
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS and not macro:
                    drivers[net] = name
                else:
                    loads.setdefault(net, []).append((name, pin))

    if not loads.get(clock):
        raise TreeError(f'clock port {clock} drives nothing')
    nodes = {}
    sinks = []
    leaves = {}
    todo = [(clock, 0, 0, None)]
    while todo:
        net, buffers, gates, gate = todo.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            what = kind(cell)
            if what == 'buffer' and pin == 'A':
                step = (buffers + 1, gates, gate)
                output = 'Y'
            elif what == 'gate' and pin == 'CLK':
                step = (buffers, gates + 1, name)
                output = 'GCLK'
            elif what == 'flop' and pin == 'CLK' or what == 'macro':
                sinks.append({'pin': f'{name}/{pin}', 'kind': 'flop' if what == 'flop' else f'{cell}/{pin}',
                              'buffers': buffers, 'gates': gates, 'gate': gate})
                leaves.setdefault(net, []).append(what)
                continue
            elif what in ('buffer', 'gate', 'flop'):
                raise TreeError(f'clock {clock} reaches pin {pin} of {name} ({cell}), which is no clock pin')
            else:
                raise TreeError(f'clock {clock} reaches {name} ({cell}), a cell kind that the trace does not know')
            if name in nodes:
                raise TreeError(f'clock {clock} reaches {name} ({cell}) twice')
            outputs = pins.get(output, [])
            if len(outputs) != 1:
                raise TreeError(f'{name} ({cell}) has no single {output} net')
            nodes[name] = {'cell': cell, 'kind': what, 'buffers': step[0], 'gates': step[1], 'gate': gate,
                           'output': outputs[0]}
            todo.append((outputs[0], *step))
    for net, pins in leaves.items():
        source = drivers.get(net)
        if net == clock:
            driver = 'port'
        elif source and nodes[source]['kind'] == 'gate':
            driver = 'gate'
        else:
            driver = 'buffer'
        behind = driver == 'gate' or (source and nodes[source]['gate'] is not None)
        leaves[net] = {'sinks': len(pins), 'driver': driver, 'macro': 'flop' not in pins, 'behind': bool(behind),
                       'source': source, 'mixed': any(loader in nodes for loader, _ in loads[net])}
    for node in nodes.values():
        node['dangling'] = not loads.get(node['output'])
    return nodes, sinks, leaves


def size_order(cell):
    drive = re.match(r'[A-Z]+x(\d+)', cell)
    return kind(cell) != 'buffer', -int(drive.group(1)) if drive else 0, cell


def spread(values):
    if not values:
        return {'min': 0, 'mean': 0.0, 'max': 0}
    return {'min': min(values), 'mean': sum(values) / len(values), 'max': max(values)}


def part(leaves, select):
    loads = [leaf['sinks'] for leaf in leaves.values() if select(leaf)]
    return dict(spread(loads), nets=len(loads))


def histogram(values):
    counts = []
    for low, high in BINS:
        label = f'{low}' if low == high else f'{low}+' if high is None else f'{low}-{high}'
        counts.append([label, sum(1 for value in values if value >= low and (high is None or value <= high))])
    return counts


def summarize(clock, nodes, sinks, leaves, power):
    cells = {}
    for name, node in nodes.items():
        entry = cells.setdefault(node['cell'], {'count': 0, 'behind': 0, 'mw': 0.0})
        entry['count'] += 1
        entry['behind'] += node['gate'] is not None
        entry['mw'] += sum(power[name][1:]) * 1e3
    buffers = [node for node in nodes.values() if node['kind'] == 'buffer']
    gates = [name for name, node in nodes.items() if node['kind'] == 'gate']
    loads = [leaf['sinks'] for leaf in leaves.values()]
    per_gate = {}
    for name in gates:
        per_gate[name] = {'sinks': 0, 'buffers': 0, 'leaves': 0}
    for sink in sinks:
        if sink['gate']:
            per_gate[sink['gate']]['sinks'] += 1
    for node in buffers:
        if node['gate']:
            per_gate[node['gate']]['buffers'] += 1
    for leaf in leaves.values():
        owner = leaf['source'] if leaf['driver'] == 'gate' else nodes[leaf['source']]['gate'] if leaf['source'] else None
        if owner:
            per_gate[owner]['leaves'] += 1
    return {
        'clock': clock,
        'cells': dict(sorted(cells.items(), key=lambda item: size_order(item[0]))),
        'buffers': len(buffers),
        'buffers_behind_gates': sum(1 for node in buffers if node['gate']),
        'gates': len(gates),
        'dangling': sum(1 for node in nodes.values() if node['dangling']),
        'sinks': len(sinks),
        'sinks_behind_gates': sum(1 for sink in sinks if sink['gate']),
        'sink_kinds': {key: sum(1 for sink in sinks if sink['kind'] == key)
                       for key in sorted({sink['kind'] for sink in sinks})},
        'levels': spread([sink['buffers'] + sink['gates'] for sink in sinks]),
        'buffer_levels': spread([sink['buffers'] for sink in sinks]),
        'gate_levels': spread([sink['gates'] for sink in sinks]),
        'leaf_nets': len(leaves),
        'leaf_nets_mixed': sum(1 for leaf in leaves.values() if leaf['mixed']),
        'loads': spread(loads),
        'histogram': histogram(loads),
        'loads_by_driver': {driver: part(leaves, lambda leaf, driver=driver: leaf['driver'] == driver)
                            for driver in ('port', 'buffer', 'gate')},
        'loads_ungated': part(leaves, lambda leaf: not leaf['behind'] and not leaf['macro']),
        'loads_gated': part(leaves, lambda leaf: leaf['behind']),
        'loads_macro': part(leaves, lambda leaf: leaf['macro']),
        'per_gate': dict(sorted(per_gate.items())),
        'mw': sum(entry['mw'] for entry in cells.values()),
    }


def table(title, header, rows, out):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    out += [title, '-' * len(title), '', rule]
    out.append('  '.join(value.ljust(width) for value, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in cells[1:]:
        out.append('  '.join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    out += [rule, '']


def span(entry):
    return f'{entry["min"]}-{entry["max"]}'


def loads_text(entry):
    return f'{entry["min"]} / {entry["mean"]:.1f} / {entry["max"]}'


def report(name, netlist, result, out):
    title = f'Clock trees of {name}'
    out += [title, '=' * len(title), '', f'Traced from the ports of ``{netlist}``.', '']
    rows = []
    for tree in result['clocks']:
        rows.append([f'``{tree["clock"]}``', tree['buffers'], tree['gates'], tree['sinks'], span(tree['levels']),
                     span(tree['buffer_levels']), span(tree['gate_levels']), tree['leaf_nets'],
                     loads_text(tree['loads']), f'{tree["mw"]:.3f}'])
    table('Trees', ['clock', 'buffers', 'gates', 'sinks', 'levels', 'buffer levels', 'gates on path', 'leaf nets',
                    'loads min / mean / max', 'mW'], rows, out)
    out += ['Levels count the buffers, inverters and clock gates from the port to a sink. Buffer levels leave '
            'the gates out, and gates on path counts them alone. A leaf net drives at least one sink, and its '
            'load is the number of sinks on it.', '']
    for tree in result['clocks']:
        if tree['dangling']:
            out += [f'{tree["dangling"]} cells of the ``{tree["clock"]}`` tree drive nothing (dummy loads).', '']
    for tree in result['clocks']:
        rows = [[f'``{cell}``', entry['count'], entry['behind'], f'{entry["mw"]:.3f}']
                for cell, entry in tree['cells'].items()]
        table(f'Cells of {tree["clock"]}', ['cell', 'count', 'behind a gate', 'mW'], rows, out)
        rows = [[label, count] for label, count in tree['histogram']]
        table(f'Leaf loads of {tree["clock"]}', ['sinks', 'leaf nets'], rows, out)
        rows = []
        for driver, entry in tree['loads_by_driver'].items():
            if entry['nets']:
                rows.append([f'driven by a {driver}', entry['nets'], loads_text(entry)])
        for label, key in (('flops, ungated', 'loads_ungated'), ('flops, behind a gate', 'loads_gated'),
                           ('macro pins only', 'loads_macro')):
            if tree[key]['nets']:
                rows.append([label, tree[key]['nets'], loads_text(tree[key])])
        table(f'Leaf loads of {tree["clock"]} by driver and sink', ['leaf nets', 'count', 'loads min / mean / max'],
              rows, out)
        rows = [[f'``{key}``', count] for key, count in tree['sink_kinds'].items()]
        table(f'Sinks of {tree["clock"]}', ['sink', 'count'], rows, out)
        if tree['per_gate']:
            rows = [[f'``{gate}``', entry['sinks'], entry['buffers'], entry['leaves']]
                    for gate, entry in tree['per_gate'].items()]
            table(f'Gates of {tree["clock"]}', ['gate', 'sinks', 'buffers behind', 'leaf nets'], rows, out)
    check = result['check']
    out += [f'The traced cells dissipate {check["traced_mw"]:.3f} mW, and the clock-tree kind of the power '
            f'report holds {check["reference_mw"]:.3f} mW in {check["group_cells"]} cells. '
            f'{check["untraced"]} of those are not traced and {check["outside"]} traced cells are outside it. '
            f'{check["verdict"]}', '']


def run(arguments):
    instances, ports = read_netlist(arguments.netlist)
    power = read_power(arguments.power)
    group = read_clock_group(arguments.groups or os.path.join(os.path.dirname(arguments.power), 'clocks.log'))

    clocks = []
    traced = {}
    for clock in arguments.clock:
        nodes, sinks, leaves = trace(instances, ports, clock)
        shared = sorted(set(nodes) & set(traced))
        if shared:
            raise TreeError(f'{shared[0]} is in the trees of {traced[shared[0]]} and {clock}')
        missing = sorted(name for name in nodes if name not in power)
        if missing:
            raise TreeError(f'{arguments.power} lacks {len(missing)} of the {clock} tree cells, '
                            f'first {missing[0]} ({instances[missing[0]][0]})')
        traced.update((name, clock) for name in nodes)
        clocks.append(summarize(clock, nodes, sinks, leaves, power))

    traced_mw = sum(tree['mw'] for tree in clocks)
    reference = sum(sum(power[name][1:]) for name in group if name in power and kind(power[name][0]) != 'macro') * 1e3
    difference = (traced_mw - reference) / reference
    if abs(difference) <= TOLERANCE:
        verdict = f'The traced cells agree with the clock tree of the power report within 1% ({difference:+.2%}).'
    else:
        verdict = (f'The traced cells differ from the clock tree of the power report by '
                   f'{traced_mw - reference:+.3f} mW ({difference:+.2%}), more than 1%.')
    check = {'traced_mw': traced_mw, 'reference_mw': reference, 'difference': difference, 'verdict': verdict,
             'group_cells': len(group), 'untraced': len(group - set(traced)), 'outside': len(set(traced) - group)}
    return {'name': arguments.name, 'clocks': clocks, 'check': check}


def compare(paths):
    results = [json.load(open(path)) for path in paths]
    out = []
    rows = []
    for result in results:
        for tree in result['clocks']:
            sizes = ', '.join(f'{entry["count"]} {re.sub("_ASAP7_75t", "", cell)}'
                              for cell, entry in tree['cells'].items() if kind(cell) == 'buffer')
            rows.append([result['name'], f'``{tree["clock"]}``', sizes or '-', tree['gates'], span(tree['levels']),
                         span(tree['buffer_levels']), loads_text(tree['loads']), tree['sinks'], f'{tree["mw"]:.3f}'])
    table('Clock trees', ['level', 'clock', 'buffers by cell', 'gates', 'levels', 'buffer levels',
                          'leaf loads min / mean / max', 'sinks', 'mW'], rows, out)
    for result in results:
        check = result['check']
        excess = '' if abs(check['difference']) <= TOLERANCE else ', more than 1%'
        out.append(f'* {result["name"]}: {check["traced_mw"]:.3f} mW traced against {check["reference_mw"]:.3f} mW '
                   f'in the clock tree of the power report ({check["difference"]:+.2%}{excess}).')
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', help='routed netlist of the level')
    parser.add_argument('--power', help='instances.tsv of the level from sign-off')
    parser.add_argument('--groups', help='clocks.log of the power run, beside instances.tsv unless given')
    parser.add_argument('--clock', action='append', default=[], help='clock port, once for each tree')
    parser.add_argument('--name', default='level', help='name of the level in the report')
    parser.add_argument('--out', help='report to write (reStructuredText)')
    parser.add_argument('--json', help='figures to write for --compare')
    parser.add_argument('--compare', nargs='+', metavar='JSON', help='table of several levels from their figures')
    arguments = parser.parse_args()

    if arguments.compare:
        print('\n'.join(compare(arguments.compare)))
        return 0
    if not (arguments.netlist and arguments.power and arguments.clock):
        parser.error('--netlist, --power and at least one --clock are needed')
    try:
        result = run(arguments)
    except TreeError as error:
        print(f'CLOCK-TREE-FAIL: {error}', file=sys.stderr)
        return 1

    out = []
    report(arguments.name, arguments.netlist, result, out)
    for path, text in ((arguments.out, '\n'.join(out) + '\n'), (arguments.json, json.dumps(result, indent=1) + '\n')):
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            with open(path, 'w') as stream:
                stream.write(text)
    for tree in result['clocks']:
        print(f'{arguments.name} {tree["clock"]}: buffers {tree["buffers"]}, gates {tree["gates"]}, '
              f'sinks {tree["sinks"]}, levels {span(tree["levels"])}, leaf loads {loads_text(tree["loads"])}, '
              f'{tree["mw"]:.3f} mW')
    print(f'{arguments.name}: {result["check"]["verdict"]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

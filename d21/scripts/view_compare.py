#!/usr/bin/env python3
"""Compares two Liberty views of the chain arc by arc, where their tables
have indices of different sizes."""
import argparse
import math
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)
TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')
CAPACITANCES = ('capacitance', 'rise_capacitance', 'fall_capacitance', 'rise_capacitance_range',
                'fall_capacitance_range')
AXES = {
    'input_net_transition': ('slew', 'time'),
    'related_pin_transition': ('related slew', 'time'),
    'constrained_pin_transition': ('constrained slew', 'time'),
    'total_output_net_capacitance': ('load', 'capacitance'),
}
TIME_UNITS = {'1ps': 1.0, '10ps': 10.0, '100ps': 100.0, '1ns': 1000.0}
CAPACITANCE_UNITS = {'ff': 1.0, 'pf': 1000.0}
INTERFACES = (
    ('reference', ('ref_',)),
    ('receive', ('rx_',)),
    ('weight SRAM', ('wt_',)),
    ('configuration', ('cfg_',)),
    ('scan', ('scan_',)),
)


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ViewError(f'{path}:{line}: unreadable text')
        word = match.group()
        if not (word[0].isspace() or (word.startswith('/*') and word.endswith('*/') and len(word) >= 4) or word == '\\\n'):
            yield word, line
        line += word.count('\n')
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f'{path}: {error}')
    stream = list(tokens(text, path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ViewError(f'{path}: ends inside a group')
        word, line = stream[position]
        if expected is not None and word != expected:
            raise ViewError(f'{path}:{line}: "{expected}" expected, found "{word}"')
        position += 1
        return word, line

    def peek():
        return stream[position][0] if position < len(stream) else None

    def body(group):
        while peek() != '}':
            name, line = take()
            if peek() == ':':
                take(':')
                words = []
                while peek() not in (';', '}', None):
                    words.append(unquote(take()[0]))
                if peek() == ';':
                    take(';')
                group.attributes[name] = ' '.join(words)
            elif peek() == '(':
                take('(')
                args = []
                while peek() != ')':
                    word = take()[0]
                    if word != ',':
                        args.append(unquote(word))
                take(')')
                if peek() == '{':
                    take('{')
                    child = Group(name, args, line)
                    body(child)
                    take('}')
                    group.groups.append(child)
                else:
                    if peek() == ';':
                        take(';')
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ViewError(f'{path}:{line}: "{name}" is neither an attribute nor a group')

    top = Group('file', [], 0)
    body_end = len(stream)
    stream.append(('}', 0))
    body(top)
    if position != body_end:
        raise ViewError(f'{path}:{stream[position][1]}: a "}}" too many')
    libraries = top.children('library')
    if len(libraries) != 1:
        raise ViewError(f'{path}: {len(libraries)} library groups, expected one')
    return libraries[0]


def numbers(text_list, what):
    values = []
    for text in text_list:
        for word in re.split(r'[,\s]+', text.strip()):
            if word == '':
                continue
            try:
                values.append(float(word))
            except ValueError:
                raise ViewError(f'{what}: "{word}" is not a number')
    return values


class View:
    def __init__(self, path):
        self.path = path
        self.problems = []
        library = parse(path)
        time_unit = library.attributes.get('time_unit', '1ns').replace(' ', '').lower()
        if time_unit not in TIME_UNITS:
            raise ViewError(f'{path}: time unit {time_unit} unknown')
        self.time_scale = TIME_UNITS[time_unit]
        load_unit = library.complex.get('capacitive_load_unit', [['1', 'ff']])[0]
        if len(load_unit) != 2 or load_unit[1].lower() not in CAPACITANCE_UNITS:
            raise ViewError(f'{path}: capacitive load unit {load_unit} unknown')
        self.capacitance_scale = float(load_unit[0]) * CAPACITANCE_UNITS[load_unit[1].lower()]
        self.templates = {template.args[0]: template for template in library.children('lu_table_template')
                          if template.args}
        cells = library.children('cell')
        if len(cells) != 1:
            raise ViewError(f'{path}: {len(cells)} cells, expected one')
        self.cell = cells[0].args[0] if cells[0].args else ''
        self.tables = {}
        self.capacitances = {}
        for pin in self.pins(cells[0]):
            self.read_pin(pin)
        if not self.tables:
            raise ViewError(f'{path}: no timing tables')

    def pins(self, group):
        for child in group.groups:
            if child.kind == 'pin':
                yield child
            elif child.kind in ('bus', 'bundle'):
                yield from self.pins(child)

    def read_pin(self, pin):
        name = pin.args[0]
        if name in self.capacitances:
            self.problems.append(f'{self.path}:{pin.line}: pin {name} twice')
        capacitances = {}
        for attribute in CAPACITANCES:
            if attribute in pin.attributes:
                text = [pin.attributes[attribute]]
            elif attribute in pin.complex:
                text = pin.complex[attribute][0]
            else:
                continue
            capacitances[attribute] = tuple(value * self.capacitance_scale
                                            for value in numbers(text, f'{self.path}: pin {name}'))
        self.capacitances[name] = capacitances

        for timing in pin.children('timing'):
            arc = (name, timing.attributes.get('related_pin', ''),
                   timing.attributes.get('timing_type', 'combinational'),
                   timing.attributes.get('timing_sense', ''), timing.attributes.get('sdf_cond', ''))
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                key = arc + (table.kind,)
                where = f'{self.path}:{table.line}: {describe(key)}'
                if key in self.tables:
                    self.problems.append(f'{where}: the arc stands twice, so it can\'t be paired')
                    continue
                try:
                    self.tables[key] = self.read_table(table, where)
                except ViewError as error:
                    self.problems.append(str(error))

    def read_table(self, table, where):
        name = table.args[0] if table.args else 'scalar'
        values = numbers(table.complex.get('values', [[]])[0], where)
        if name == 'scalar' and not any(key.startswith('index_') for key in table.complex):
            if len(values) != 1:
                raise ViewError(f'{where}: scalar table with {len(values)} values')
            return Table([], [], [values[0] * self.time_scale])
        template = self.templates.get(name)
        if template is None:
            raise ViewError(f'{where}: template {name} is not in the view')

        variables = []
        indices = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f'variable_{number}')
            if variable is None:
                break
            if variable not in AXES:
                raise ViewError(f'{where}: variable {variable} unknown')
            source = table.complex.get(f'index_{number}') or template.complex.get(f'index_{number}')
            if not source:
                raise ViewError(f'{where}: no index_{number}')
            scale = self.time_scale if AXES[variable][1] == 'time' else self.capacitance_scale
            index = [value * scale for value in numbers(source[0], where)]
            if not index or any(b <= a for a, b in zip(index, index[1:])):
                raise ViewError(f'{where}: index_{number} is empty or not increasing')
            variables.append(variable)
            indices.append(index)
        if len(variables) > 2:
            raise ViewError(f'{where}: a table of {len(variables)} variables')

        rows = table.complex.get('values', [[]])[0]
        size = math.prod(len(index) for index in indices)
        if len(values) != size:
            raise ViewError(f'{where}: {len(values)} values for {" x ".join(str(len(i)) for i in indices)} indices')
        if len(indices) == 2 and len(rows) != len(indices[0]):
            raise ViewError(f'{where}: {len(rows)} rows of values for {len(indices[0])} index_1 entries')
        return Table(variables, indices, [value * self.time_scale for value in values])


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def at(self, point):
        """multilinear interpolation at a point inside the table's range"""
        weights = [(0, 1.0)]
        stride = math.prod(len(index) for index in self.indices)
        for index, x in zip(self.indices, point):
            stride //= len(index)
            if len(index) == 1:
                corner, fraction = 0, 0.0
            else:
                corner = max(0, min(len(index) - 2, next((i for i in range(len(index) - 1) if x <= index[i + 1]),
                                                         len(index) - 2)))
                fraction = (x - index[corner]) / (index[corner + 1] - index[corner])
            spread = []
            for place, weight in weights:
                spread.append((place + corner * stride, weight * (1.0 - fraction)))
                if fraction:
                    spread.append((place + (corner + 1) * stride, weight * fraction))
            weights = spread
        return sum(self.values[place] * weight for place, weight in weights)


def describe(key):
    pin, related, timing_type, sense, condition, table = key
    parts = [pin]
    if related:
        parts.append(f'from {related}')
    parts.append(timing_type)
    if sense:
        parts.append(sense)
    if condition:
        parts.append(f'when {condition}')
    parts.append(table)
    return ' '.join(parts)


def interface(pin):
    for name, prefixes in INTERFACES:
        if pin.startswith(prefixes):
            return name
    return 'others'


def compare(key, old, new):
    if sorted(old.variables) != sorted(new.variables):
        raise ViewError(f'{describe(key)}: tables on {old.variables} against {new.variables}')
    order = [new.variables.index(variable) for variable in old.variables]

    # Both tables are read only inside the overlap of their ranges, on every
    # index of either that lies there and on the overlap's ends. Entries of one
    # table outside the other's range are left out, never extrapolated.
    grid = []
    for axis, variable in enumerate(old.variables):
        a = old.indices[axis]
        b = new.indices[order[axis]]
        low, high = max(a[0], b[0]), min(a[-1], b[-1])
        if low > high:
            raise ViewError(f'{describe(key)}: no overlap in {AXES[variable][0]} '
                            f'({a[0]:g} to {a[-1]:g} against {b[0]:g} to {b[-1]:g})')
        grid.append(sorted({low, high} | {x for x in a + b if low <= x <= high}))

    # Within each cell of the joint grid both tables are bilinear, and so is
    # their difference: its largest size on the overlap lies on a grid point.
    def points(axes):
        if not axes:
            yield ()
            return
        for x in axes[0]:
            for rest in points(axes[1:]):
                yield (x,) + rest

    corner = tuple(axis[0] for axis in grid)
    result = None
    for point in points(grid):
        moved = tuple(point[old.variables.index(variable)] for variable in new.variables)
        before, after = old.at(point), new.at(moved)
        if result is None:
            result = {'corner': corner, 'old': before, 'new': after, 'corner_diff': after - before,
                      'largest': after - before, 'at': point}
        elif abs(after - before) > abs(result['largest']):
            result['largest'] = after - before
            result['at'] = point
    result['axes'] = [AXES[variable][0] for variable in old.variables]
    result['ranges'] = [(axis[0], axis[-1]) for axis in grid]
    return result


def place(axes, point):
    return ', '.join(f'{axis} {x:g}' for axis, x in zip(axes, point)) or 'scalar'


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('old', help='view of the earlier release')
    parser.add_argument('new', help='view of the later release')
    parser.add_argument('--threshold', type=float, default=1.0, help='ps; arcs whose largest difference exceeds it are listed')
    parser.add_argument('--cap-threshold', type=float, default=0.001, help='fF; pin capacitances that differ by more are listed')
    parser.add_argument('--arcs', help='tab-separated file with every paired table')
    args = parser.parse_args()

    try:
        old = View(args.old)
        new = View(args.new)
    except ViewError as error:
        print(f'view_compare: {error}', file=sys.stderr)
        return 1
    problems = old.problems + new.problems
    for name in sorted(set(old.capacitances) ^ set(new.capacitances)):
        view = args.old if name in old.capacitances else args.new
        problems.append(f'pin {name} is only in {view}')
    for key in sorted(set(old.tables) ^ set(new.tables)):
        view = args.old if key in old.tables else args.new
        problems.append(f'{describe(key)} is only in {view}')

    results = {}
    for key in sorted(set(old.tables) & set(new.tables)):
        try:
            results[key] = compare(key, old.tables[key], new.tables[key])
        except ViewError as error:
            problems.append(str(error))

    # pin capacitances
    capacitance_rows = []
    for name in sorted(set(old.capacitances) & set(new.capacitances)):
        for attribute in CAPACITANCES:
            before = old.capacitances[name].get(attribute)
            after = new.capacitances[name].get(attribute)
            if before is None and after is None:
                continue
            if before is None or after is None or len(before) != len(after):
                problems.append(f'pin {name}: {attribute} is not in both views alike')
                continue
            change = max((b - a for a, b in zip(before, after)), key=abs)
            if abs(change) > args.cap_threshold:
                capacitance_rows.append((name, attribute, before, after, change))

    if problems:
        for problem in problems:
            print(f'view_compare: {problem}', file=sys.stderr)
        print(f'view_compare: {len(problems)} problems, {args.old} and {args.new} not compared', file=sys.stderr)
        return 1

    if args.arcs:
        with open(args.arcs, 'w') as out:
            out.write('interface\tpin\trelated_pin\ttiming_type\ttiming_sense\tsdf_cond\ttable\taxes\toverlap\t'
                      'old_corner_ps\tnew_corner_ps\tcorner_diff_ps\tlargest_diff_ps\tlargest_at\n')
            for key, result in results.items():
                overlap = '; '.join(f'{axis} {low:g} to {high:g}' for axis, (low, high)
                                    in zip(result['axes'], result['ranges']))
                out.write('\t'.join([interface(key[0]), *key, ' x '.join(result['axes']) or 'scalar', overlap,
                                     f"{result['old']:.3f}", f"{result['new']:.3f}", f"{result['corner_diff']:.3f}",
                                     f"{result['largest']:.3f}", place(result['axes'], result['at'])]) + '\n')

    listed = [(key, result) for key, result in results.items() if abs(result['largest']) > args.threshold]
    largest = max((abs(result['largest']) for result in results.values()), default=0.0)
    print(f'old {args.old}')
    print(f'new {args.new}')
    print(f'{len(results)} tables paired in {len({key[:5] for key in results})} arcs and '
          f'{len(new.capacitances)} pins; tables are read at the overlap of both index ranges and never beyond')
    print(f'{len(listed)} tables differ by more than {args.threshold:g} ps, the largest by {largest:.2f} ps; '
          f'{len(capacitance_rows)} pin capacitances differ by more than {args.cap_threshold:g} fF')
    print('differences are new minus old, at the overlap\'s smallest corner and the largest over the overlap')

    for name in [interface_name for interface_name, _ in INTERFACES] + ['others']:
        rows = sorted((row for row in listed if interface(row[0][0]) == name),
                      key=lambda row: (-abs(row[1]['largest']), row[0]))
        if not rows:
            continue
        print(f'\n{name}: {len(rows)} tables')
        print(f'  {"pin":18} {"related":10} {"type":20} {"sense/cond":16} {"table":16} '
              f'{"corner":>8} {"old":>8} {"new":>8} {"largest":>8}  largest at')
        for key, result in rows:
            pin, related, timing_type, sense, condition, table = key
            print(f'  {pin:18} {related:10} {timing_type:20} {(sense or condition):16} {table:16} '
                  f"{result['corner_diff']:+8.2f} {result['old']:8.2f} {result['new']:8.2f} "
                  f"{result['largest']:+8.2f}  {place(result['axes'], result['at'])}")

    if capacitance_rows:
        print(f'\npin capacitances, fF')
        print(f'  {"pin":18} {"attribute":24} {"old":>19} {"new":>19} {"diff":>9}')
        for name, attribute, before, after, change in capacitance_rows:
            print(f'  {name:18} {attribute:24} {", ".join(f"{x:.4f}" for x in before):>19} '
                  f'{", ".join(f"{x:.4f}" for x in after):>19} {change:+9.4f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ====================================================================
# handoff_compare.py   Top Liberty views against flat port timing
# ====================================================================

import argparse
import bisect
import csv
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();:,"]+|[{}();:,]')


class LibertyError(Exception):
    pass


# --------------------------------------------------------------------
# Liberty reading
# --------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def pins(self):
        for group in self.groups:
            if group.kind == 'pin':
                yield group
            elif group.kind == 'bus':
                yield from group.pins()


def tokens_of(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


def parse_body(tokens, at, group):
    while at < len(tokens) and tokens[at] != '}':
        name = tokens[at]
        follow = tokens[at + 1] if at + 1 < len(tokens) else None
        if follow == ':':
            end = tokens.index(';', at + 2)
            group.attributes[name] = ' '.join(tokens[at + 2:end]).strip('"')
            at = end + 1
        elif follow == '(':
            end = tokens.index(')', at + 2)
            args = [token.strip('"') for token in tokens[at + 2:end] if token != ',']
            at = end + 1
            if at < len(tokens) and tokens[at] == '{':
                child = Group(name, args)
                at = parse_body(tokens, at + 1, child)
                if at >= len(tokens) or tokens[at] != '}':
                    raise LibertyError(f'group {name}({", ".join(args)}) is not closed')
                group.groups.append(child)
                at += 1
            elif at < len(tokens) and tokens[at] == ';':
                group.attributes[name] = args
                at += 1
            else:
                raise LibertyError(f'unexpected {tokens[at] if at < len(tokens) else "end"} after {name}(...)')
        else:
            raise LibertyError(f'cannot read statement at "{name} {follow}"')
    return at


def read_liberty(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    if len(tokens) < 5 or tokens[0] != 'library' or tokens[4] != '{':
        raise LibertyError(f'{path} does not start with a library group')
    library = Group('library', [tokens[2].strip('"')])
    at = parse_body(tokens, 5, library)
    if at >= len(tokens) or tokens[at] != '}':
        raise LibertyError(f'{path}: library group is not closed')
    return library


def numbers(text):
    return [float(value) for value in text.split(',') if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else 'scalar')
        values = [numbers(row) for row in group.attributes.get('values', [])]
        if not values:
            raise LibertyError(f'table {group.kind} has no values')
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.attributes.get(f'variable_{number}') if template else None
            if variable is None:
                break
            index = group.attributes.get(f'index_{number}') or template.attributes.get(f'index_{number}')
            self.variables.append(variable)
            self.indices.append(numbers(index[0]))
        self.values = values

    def lookup(self, point):
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        row_values = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], row_values, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# Cell derates of the SDC, which a timer applies to the view's delay
# arcs but not to its checks
def cell_derates(path):
    derates = {'early': 1.0, 'late': 1.0}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != 'set_timing_derate':
                continue
            if not re.fullmatch(r'set_timing_derate( -(early|late|cell_delay|net_delay))+ [0-9.]+', ' '.join(words)):
                raise LibertyError(f'cannot read derate line: {line.strip()}')
            if '-net_delay' in words and '-cell_delay' not in words:
                continue
            for side in ('early', 'late'):
                if f'-{side}' in words:
                    derates[side] = float(words[-1])
    return derates


# Liberty figure of one check: the worse of the tables that apply, or
# None where the view has no such arc.  As a timer reads the view, the
# output pin's own capacitance adds to the load and the cell derate
# applies to the clock-to-output arcs.
def liberty_figure(library, templates, port, check, edge, clock, load, derates):
    cells = library.children('cell')
    if len(cells) != 1:
        raise LibertyError(f'expected one cell, found {len(cells)}')
    pins = [pin for pin in cells[0].pins() if pin.args == [port]]
    if not pins:
        raise LibertyError(f'no pin {port}')
    load += float(pins[0].attributes.get('capacitance', 0.0))
    point = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0,
             'input_net_transition': 0.0, 'total_output_net_capacitance': load}
    timing_type, table_kind, early = {
        'setup':     ('setup_rising', f'{edge}_constraint', None),
        'hold':      ('hold_rising',  f'{edge}_constraint', None),
        'max_delay': ('rising_edge',  f'cell_{edge}', False),
        'min_delay': ('rising_edge',  f'cell_{edge}', True),
    }[check]
    found = []
    for timing in pins[0].children('timing'):
        if timing.attributes.get('related_pin') != clock:
            continue
        if timing.attributes.get('timing_type') != timing_type:
            continue
        # The writer puts early times in the groups with an sdf_cond
        if early is not None and ('sdf_cond' in timing.attributes) != early:
            continue
        for table in timing.children(table_kind):
            found.append(Table(table, templates).lookup(point))
    if not found:
        return None
    if check == 'max_delay':
        return max(found) * derates['late']
    if check == 'min_delay':
        return min(found) * derates['early']
    return max(found)


# --------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Compare the top Liberty views with flat port timing.')
    parser.add_argument('--view', nargs=3, action='append', required=True, metavar=('CORNER', 'LIBERTY', 'FLAT_CSV'))
    parser.add_argument('--bound-ps', type=float, required=True)
    parser.add_argument('--load-ff', type=float, required=True)
    parser.add_argument('--sdc', required=True, help='constraints whose cell derates the timer applies')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--report')
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        derates = cell_derates(args.sdc)
    except (OSError, LibertyError) as error:
        print(f'FAIL  derates: {error}')
        return 1
    worst = 0.0
    compared = 0
    header = f'{"Corner":6} {"Port":18} {"Check":9} {"Edge":4} {"Liberty ps":>11} {"Flat ps":>9} {"Lib-flat":>8}'
    lines.append(header)
    lines.append('-' * len(header))
    for corner, liberty_path, flat_path in args.view:
        try:
            library = read_liberty(liberty_path)
        except (OSError, LibertyError, ValueError) as error:
            failures.append(f'{corner}: cannot read {liberty_path}: {error}')
            continue
        templates = {group.args[0]: group for group in library.children('lu_table_template')}
        try:
            with open(flat_path) as handle:
                rows = list(csv.DictReader(handle))
        except OSError as error:
            failures.append(f'{corner}: cannot read {flat_path}: {error}')
            continue
        if not rows:
            failures.append(f'{corner}: {flat_path} holds no figures')
        for row in rows:
            port, check, edge, flat = row['port'], row['check'], row['edge'], row['flat_ps']
            try:
                figure = liberty_figure(library, templates, port, check, edge, args.clock, args.load_ff, derates)
            except (LibertyError, KeyError, ValueError) as error:
                failures.append(f'{corner} {port} {check} {edge}: {error}')
                continue
            flat_value = None if flat == 'none' else float(flat)
            if figure is None and flat_value is None:
                lines.append(f'{corner:6} {port:18} {check:9} {edge:4} {"no arc":>11} {"no path":>9} {"":>8}')
                continue
            if figure is None or flat_value is None:
                lines.append(f'{corner:6} {port:18} {check:9} {edge:4} '
                             f'{"no arc" if figure is None else f"{figure:.2f}":>11} '
                             f'{"no path" if flat_value is None else f"{flat_value:.2f}":>9} {"":>8}')
                failures.append(f'{corner} {port} {check} {edge}: '
                                f'{"the view has no arc" if figure is None else "flat timing has no path"}')
                continue
            difference = figure - flat_value
            compared += 1
            worst = max(worst, abs(difference))
            mark = '  over' if abs(difference) > args.bound_ps else ''
            lines.append(f'{corner:6} {port:18} {check:9} {edge:4} {figure:11.2f} {flat_value:9.2f} {difference:8.2f}{mark}')
            if mark:
                failures.append(f'{corner} {port} {check} {edge}: Liberty {figure:.2f} ps, flat {flat_value:.2f} ps')

    lines.append('')
    for failure in failures:
        lines.append(f'FAIL  {failure}')
    if not compared:
        failures.append('no figure compared')
        lines.append('FAIL  no figure compared')
    if not failures:
        lines.append(f'PASS  {compared} figures within {args.bound_ps:g} ps of flat timing, largest difference {worst:.2f} ps')
    text = '\n'.join(lines)
    print(text)
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write('Generated by make handoff-compare (scripts/handoff_compare.py)\n\n' + text + '\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

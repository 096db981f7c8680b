#!/usr/bin/env python3
"""usage: timing_model_figures.py [--rst] [--design NAME] HANDOFF_DIR"""

import argparse
import hashlib
import os
import re
import sys

CORNERS = (('slow', 'SS'), ('fast', 'FF'))
PORT_LOAD = 5.0  # fF on every port in the constraints

# Ports by interface, in table order. A port that matches none of them fails
# the run, so that a new interface cannot drop out of the table unseen.
INTERFACES = (
    ('sus_*', r'sus_.*'),
    ('res_*', r'res_.*'),
    ('ntf_*', r'ntf_.*'),
    ('spl_*', r'spl_.*'),
    ('scan_in, scan_out', r'scan_(in|out)\[\d+\]'),
    ('rst_core_n, rst_mem_n', r'rst_(core|mem)_n'),
)
UNTIMED = {'scan_en', 'test_mode', 'VDD', 'VSS'}

# Sections that each corner must hold. The resets have setup only, because
# their hold is cut in the constraints.
EXPECTED = {
    ('sus_*', 'clk_core'): ('setup', 'hold', 'output'),
    ('res_*', 'clk_core'): ('setup', 'hold', 'output'),
    ('ntf_*', 'clk_core'): ('setup', 'hold', 'output'),
    ('spl_*', 'clk_mem'): ('setup', 'hold', 'output'),
    ('scan_in, scan_out', 'clk_core'): ('setup', 'hold', 'output'),
    ('scan_in, scan_out', 'clk_mem'): ('setup', 'hold', 'output'),
    ('rst_core_n, rst_mem_n', 'clk_core'): ('setup',),
    ('rst_core_n, rst_mem_n', 'clk_mem'): ('setup',),
}
TIMING_TYPES = {
    'setup_rising': 'setup',
    'hold_rising': 'hold',
    'rising_edge': 'output',
}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def fail(message):
    print(f'timing_model_figures: FAIL: {message}')
    sys.exit(1)


# LIBERTY READER
TOKEN = re.compile(r'((?:\\\n|\s)+)|(/\*.*?\*/)|("[^"]*")|([{}();:,])|([^\s{}();:,"]+)', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise LibertyError(f'{path}:{line}: cannot read "{text[position:position + 30].strip()}"')
        _, _, string, punctuation, word = found.groups()
        if string is not None:
            tokens.append(('string', string[1:-1], line))
        elif punctuation is not None:
            tokens.append((punctuation, punctuation, line))
        elif word is not None:
            tokens.append(('word', word, line))
        line += found.group(0).count('\n')
        position = found.end()
    return tokens


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f'cannot read {path}: {error}')
    tokens = tokenize(text, path)
    root = Group('root', [], 0)
    stack = [root]
    index = 0

    def expect(kind):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != kind:
            where = tokens[index][2] if index < len(tokens) else 'end'
            raise LibertyError(f'{path}:{where}: expected "{kind}"')
        index += 1

    while index < len(tokens):
        kind, value, line = tokens[index]
        if kind == '}':
            if len(stack) == 1:
                raise LibertyError(f'{path}:{line}: unmatched "}}"')
            stack.pop()
            index += 1
            continue
        if kind != 'word':
            raise LibertyError(f'{path}:{line}: unexpected "{value}"')
        name = value
        index += 1
        if index < len(tokens) and tokens[index][0] == ':':
            index += 1
            if index >= len(tokens) or tokens[index][0] not in ('word', 'string'):
                raise LibertyError(f'{path}:{line}: attribute {name} has no value')
            stack[-1].attributes[name] = tokens[index][1]
            index += 1
            # The writer leaves the semicolon off some simple attributes, so
            # the end of the line ends them too.
            if index < len(tokens) and tokens[index][0] == ';':
                index += 1
            elif index < len(tokens) and tokens[index][2] == line and tokens[index][0] != '}':
                raise LibertyError(f'{path}:{line}: attribute {name} runs on')
            continue
        expect('(')
        args = []
        while index < len(tokens) and tokens[index][0] != ')':
            if tokens[index][0] in ('word', 'string'):
                args.append(tokens[index][1])
            elif tokens[index][0] != ',':
                raise LibertyError(f'{path}:{tokens[index][2]}: unexpected "{tokens[index][1]}" in {name}()')
            index += 1
        expect(')')
        if index < len(tokens) and tokens[index][0] == '{':
            index += 1
            group = Group(name, args, line)
            stack[-1].children.append(group)
            stack.append(group)
        else:
            expect(';')
            stack[-1].attributes[name] = args
    if len(stack) != 1:
        raise LibertyError(f'{path}: group {stack[-1].kind}({",".join(stack[-1].args)}) from line {stack[-1].line} is not closed')
    return root


def numbers(text, path, line):
    try:
        return [float(item) for item in text.split(',')]
    except ValueError:
        raise LibertyError(f'{path}:{line}: not a list of numbers: "{text}"')


# ARCS
def interface_of(port):
    for name, pattern in INTERFACES:
        if re.fullmatch(pattern, port):
            return name
    return None


def scalar(table, path):
    values = table.attributes.get('values')
    if not isinstance(values, list) or len(values) != 1 or table.args != ['scalar']:
        raise LibertyError(f'{path}:{table.line}: {table.kind} is not a scalar')
    result = numbers(values[0], path, table.line)
    if len(result) != 1:
        raise LibertyError(f'{path}:{table.line}: {table.kind} holds {len(result)} values')
    return result[0]


def load_table(table, path):
    loads = table.attributes.get('index_1')
    values = table.attributes.get('values')
    if not isinstance(loads, list) or not isinstance(values, list) or len(loads) != 1 or len(values) != 1:
        raise LibertyError(f'{path}:{table.line}: {table.kind} needs one index_1 and one values row')
    loads = numbers(loads[0], path, table.line)
    values = numbers(values[0], path, table.line)
    if len(loads) != len(values):
        raise LibertyError(f'{path}:{table.line}: {table.kind} has {len(loads)} loads and {len(values)} values')
    if loads != sorted(loads) or not loads[0] <= PORT_LOAD <= loads[-1]:
        raise LibertyError(f'{path}:{table.line}: {table.kind} loads {loads} do not span {PORT_LOAD} fF')
    return loads, values


# The largest delay is read at the first load point at or above the port
# load and the smallest at the last point at or below it, so that neither
# figure is better than the model gives at 5 fF.
def read_output(timing, path):
    late = []
    early = []
    for edge in ('rise', 'fall'):
        tables = timing.find(f'cell_{edge}')
        if len(tables) != 1:
            raise LibertyError(f'{path}:{timing.line}: clock-to-output without one cell_{edge} table')
        loads, values = load_table(tables[0], path)
        above = next(i for i, load in enumerate(loads) if load >= PORT_LOAD)
        below = max(i for i, load in enumerate(loads) if load <= PORT_LOAD)
        late.append((values[above], edge, loads[above]))
        early.append((values[below], edge, loads[below]))
    return max(late), min(early)


def read_check(timing, path):
    figures = []
    for edge in ('rise', 'fall'):
        tables = timing.find(f'{edge}_constraint')
        if len(tables) != 1:
            raise LibertyError(f'{path}:{timing.line}: check without one {edge}_constraint')
        figures.append((scalar(tables[0], path), edge))
    return max(figures)


def read_model(path):
    root = parse(path)
    libraries = root.find('library')
    if len(libraries) != 1:
        raise LibertyError(f'{path}: {len(libraries)} library groups')
    library = libraries[0]
    cells = library.find('cell')
    if len(cells) != 1:
        raise LibertyError(f'{path}: {len(cells)} cells')
    pins = []
    for child in cells[0].children:
        if child.kind == 'pin':
            pins.append(child)
        elif child.kind == 'bus':
            pins.extend(child.find('pin'))
    clocks = {pin.args[0] for pin in pins if pin.attributes.get('clock') == 'true'}
    if clocks != {'clk_core', 'clk_mem'}:
        raise LibertyError(f'{path}: clock pins are {sorted(clocks)}, not clk_core and clk_mem')

    sections = {}
    untimed = []
    for pin in pins:
        port = pin.args[0]
        timings = pin.find('timing')
        if port in clocks:
            continue
        interface = interface_of(port)
        if interface is None and port not in UNTIMED:
            raise LibertyError(f'{path}:{pin.line}: port {port} belongs to no interface')
        if not timings:
            untimed.append(port)
            continue
        if interface is None:
            raise LibertyError(f'{path}:{pin.line}: port {port} has arcs but should have none')
        for timing in timings:
            timing_type = timing.attributes.get('timing_type')
            clock = timing.attributes.get('related_pin')
            if timing_type not in TIMING_TYPES:
                raise LibertyError(f'{path}:{timing.line}: {port} has an arc of type {timing_type}')
            if clock not in clocks:
                raise LibertyError(f'{path}:{timing.line}: {port} has an arc from {clock}')
            kind = TIMING_TYPES[timing_type]
            if (kind == 'output') != (pin.attributes.get('direction') == 'output'):
                raise LibertyError(f'{path}:{timing.line}: {timing_type} on {pin.attributes.get("direction")} port {port}')
            figures = sections.setdefault((interface, clock), {})
            if kind == 'output':
                late, early = read_output(timing, path)
                if 'late' not in figures or late[0] > figures['late'][0]:
                    figures['late'] = (*late, port)
                if 'early' not in figures or early[0] < figures['early'][0]:
                    figures['early'] = (*early, port)
            else:
                check = read_check(timing, path)
                if kind not in figures or check[0] > figures[kind][0]:
                    figures[kind] = (*check, port)

    for (interface, clock), kinds in EXPECTED.items():
        figures = sections.get((interface, clock), {})
        for kind in kinds:
            keys = ('late', 'early') if kind == 'output' else (kind,)
            if not all(key in figures for key in keys):
                raise LibertyError(f'{path}: no {kind} arcs for {interface} on {clock}')
    conditions = (library.attributes.get('nom_voltage'), library.attributes.get('nom_temperature'))
    return sections, untimed, conditions


# MANIFEST
def read_manifest(folder, files):
    path = os.path.join(folder, 'MANIFEST.txt')
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    header = {}
    digests = {}
    for line in lines:
        if line.startswith('#'):
            words = line[1:].split(None, 1)
            if len(words) == 2:
                header[words[0]] = words[1]
        elif line.strip():
            words = line.split()
            if len(words) != 2:
                fail(f'{path}: cannot read "{line}"')
            digests[words[1]] = words[0]
    if 'run' not in header or 'commit' not in header:
        fail(f'{path}: no run or commit line')
    for name in files:
        with open(os.path.join(folder, name), 'rb') as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if digests.get(name) != digest:
            fail(f'{name} does not match its sha256 in {path}')
    return header['run'], header['commit']


# TABLE
def table(models):
    order = [name for name, _ in INTERFACES]
    keys = sorted({key for sections, _, _ in models.values() for key in sections},
                  key=lambda key: (order.index(key[0]), key[1]))
    sections = [(interface, clock, corner, models[corner][0][(interface, clock)])
                for interface, clock in keys for corner in models if (interface, clock) in models[corner][0]]

    # Loads go into the heading when every table was read at the same point.
    loads = {}
    for key in ('late', 'early'):
        loads[key] = {figures[key][2] for *_, figures in sections if key in figures}
    titles = ['Ports', 'Clock', 'Corner', 'Setup (ps)', 'Hold (ps)']
    for key, name in (('late', 'largest'), ('early', 'smallest')):
        point = f', {next(iter(loads[key])):g} fF' if len(loads[key]) == 1 else ''
        titles.append(f'Clock to output, {name} (ps{point})')

    rows = []
    for interface, clock, corner, figures in sections:
        row = [interface, clock, corner]
        for key in ('setup', 'hold', 'late', 'early'):
            if key not in figures:
                row.append(None)
                continue
            value, edge, *rest = figures[key]
            if len(rest) == 2 and len(loads[key]) != 1:
                edge += f' at {rest[0]:g} fF'
            row.append((f'{value:.1f}', rest[-1], edge))
        rows.append(row)
    return titles, rows


def print_rst(titles, rows):
    print('.. list-table::')
    print('   :header-rows: 1')
    print('   :widths: 14 9 7 16 18 18 18')
    print()
    for row in [titles] + [[rst_names(row[0]), f'``{row[1]}``', *row[2:]] for row in rows]:
        for column, cell in enumerate(row):
            if cell is None:
                cell = 'none'
            elif isinstance(cell, tuple):
                cell = f'{cell[0]} (``{cell[1]}``, {cell[2]})'
            print(('   * - ' if column == 0 else '     - ') + cell)


def rst_names(names):
    return ', '.join(f'``{name}``' for name in names.split(', '))


def print_text(titles, rows):
    flat = [titles]
    for row in rows:
        flat.append([cell if isinstance(cell, str) else 'none' if cell is None else ' '.join(cell) for cell in row])
    widths = [max(len(row[i]) for row in flat) for i in range(len(titles))]
    for row in flat:
        print('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('handoff')
    parser.add_argument('--design', default='fafe_csp')
    parser.add_argument('--rst', action='store_true')
    args = parser.parse_args()

    files = [f'{args.design}_{suffix}.lib' for suffix, _ in CORNERS]
    for name in files:
        if not os.path.isfile(os.path.join(args.handoff, name)):
            fail(f'no {name} in {args.handoff}')
    run, commit = read_manifest(args.handoff, files)

    models = {}
    for (suffix, corner), name in zip(CORNERS, files):
        try:
            models[corner] = read_model(os.path.join(args.handoff, name))
        except LibertyError as error:
            fail(str(error))
    titles, rows = table(models)

    if args.rst:
        titles[0] = f'Ports ({run})'
        print_rst(titles, rows)
        return
    print(f'timing models of run {run}, commit {commit}, {args.handoff}')
    for corner, (_, untimed, (voltage, temperature)) in models.items():
        print(f'{corner}: {voltage} V, {temperature} C, ports without arcs: {compress(untimed)}')
    print('checks and clock-to-output from the clock port edge, worst over rise and fall of the port data')
    print()
    print_text(titles, rows)


# Bus bits without arcs, given as ranges
def compress(ports):
    ranges = []
    for port in ports:
        found = re.fullmatch(r'(.*)\[(\d+)\]', port)
        if found and ranges and ranges[-1][0] == found.group(1) and ranges[-1][2] == int(found.group(2)) + 1:
            ranges[-1][2] = int(found.group(2))
        elif found:
            ranges.append([found.group(1), int(found.group(2)), int(found.group(2))])
        else:
            ranges.append([port, None, None])
    names = []
    for name, high, low in ranges:
        names.append(name if high is None else f'{name}[{high}]' if high == low else f'{name}[{high}:{low}]')
    return ', '.join(names)


if __name__ == '__main__':
    main()

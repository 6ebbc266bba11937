#!/usr/bin/env python3
"""Derive slow and fast timing views of the memory macros from their typical view."""

import argparse
import glob
import gzip
import os
import re
import sys


class ViewError(Exception):
    pass


# LIBERTY READER
# Groups keep their statements in file order, so that a view is written back
# with every attribute where the typical view has it.

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith('/*') or token == '\\\n':
            continue
        tokens.append(token)
    position = sum(len(m.group(0)) for m in TOKEN.finditer(text))
    if position != len(text):
        raise ViewError('unreadable text near offset %d' % position)
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.items = []           # ('simple', name, value) ('complex', name, args) ('group', Group)

    def groups(self, kind=None):
        return [item[1] for item in self.items if item[0] == 'group' and (kind is None or item[1].kind == kind)]

    def simple(self, name, default=None):
        for item in self.items:
            if item[0] == 'simple' and item[1] == name:
                return item[2]
        return default

    def complex(self, name):
        for item in self.items:
            if item[0] == 'complex' and item[1] == name:
                return item[2]
        return None

    def set_simple(self, name, value):
        for index, item in enumerate(self.items):
            if item[0] == 'simple' and item[1] == name:
                self.items[index] = ('simple', name, value)
                return
        raise ViewError('%s(%s) has no attribute %s' % (self.kind, ','.join(self.args), name))

    def set_complex(self, name, args):
        for index, item in enumerate(self.items):
            if item[0] == 'complex' and item[1] == name:
                self.items[index] = ('complex', name, args)
                return
        raise ViewError('%s(%s) has no attribute %s' % (self.kind, ','.join(self.args), name))


def parse_arguments(tokens, index):
    args = []
    current = []
    index += 1
    while tokens[index] != ')':
        if tokens[index] == ',':
            args.append(' '.join(current))
            current = []
        else:
            current.append(tokens[index])
        index += 1
    if current or args:
        args.append(' '.join(current))
    return args, index + 1


def parse_body(tokens, index, group):
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            return index + 1
        name = token
        index += 1
        if index >= len(tokens):
            raise ViewError('file ends inside %s' % group.kind)
        if tokens[index] == ':':
            # One token a value; some kit files leave out the semicolon
            value = tokens[index + 1]
            index += 2
            if index < len(tokens) and tokens[index] == ';':
                index += 1
            group.items.append(('simple', name, value))
        elif tokens[index] == '(':
            args, index = parse_arguments(tokens, index)
            if index < len(tokens) and tokens[index] == '{':
                child = Group(name, args)
                index = parse_body(tokens, index + 1, child)
                group.items.append(('group', child))
            else:
                if index < len(tokens) and tokens[index] == ';':
                    index += 1
                group.items.append(('complex', name, args))
        else:
            raise ViewError('unexpected %r after %s in %s' % (tokens[index], name, group.kind))
    raise ViewError('file ends inside %s' % group.kind)


def read_liberty(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as channel:
        text = channel.read()
    tokens = tokenize(text)
    if len(tokens) < 4 or tokens[1] != '(':
        raise ViewError('%s: no library group' % path)
    args, index = parse_arguments(tokens, 1)
    if tokens[0] != 'library' or tokens[index] != '{':
        raise ViewError('%s: no library group' % path)
    library = Group('library', args)
    index = parse_body(tokens, index + 1, library)
    if index != len(tokens):
        raise ViewError('%s: text after the library group' % path)
    return library


def write_group(group, lines, depth=0):
    pad = '    ' * depth
    lines.append('%s%s (%s) {' % (pad, group.kind, ', '.join(group.args)))
    for item in group.items:
        if item[0] == 'simple':
            lines.append('%s    %s : %s;' % (pad, item[1], item[2]))
        elif item[0] == 'complex':
            lines.append('%s    %s (%s);' % (pad, item[1], ', '.join(item[2])))
        else:
            write_group(item[1], lines, depth + 1)
    lines.append('%s}' % pad)


# TABLES

def numbers(text):
    return [float(value) for value in text.strip('"').replace('\\', '').split(',') if value.strip()]


def table_values(table):
    values = table.complex('values')
    if values is None:
        raise ViewError('table %s has no values' % table.kind)
    return [numbers(row) for row in values]


def middle_value(table):
    rows = table_values(table)
    if len(rows) % 2 == 0 or any(len(row) % 2 == 0 or len(row) != len(rows[0]) for row in rows):
        raise ViewError('table %s(%s) has no middle point' % (table.kind, ','.join(table.args)))
    return rows[len(rows) // 2][len(rows[0]) // 2]


def format_number(value):
    text = '%.4f' % value
    return text


def scale_table(table, factor):
    rows = table_values(table)
    table.set_complex('values', ['"%s"' % ', '.join(format_number(value * factor) for value in row) for row in rows])


# KIT RATIOS

CORNER_TAGS = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}
FLAVOUR_TAGS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}


def kit_file(kit, group, flavour, corner):
    pattern = os.path.join(kit, 'asap7sc7p5t_%s_%s_%s_nldm_2*.lib*' % (group, FLAVOUR_TAGS[flavour], CORNER_TAGS[corner]))
    files = sorted(glob.glob(pattern))
    if not files:
        raise ViewError('no kit Liberty file matches %s' % pattern)
    # Two releases of some groups ship side by side: the oldest, as the flow takes
    return files[0]


def find_cell(library, name):
    for cell in library.groups('cell'):
        if cell.args == [name]:
            return cell
    raise ViewError('library %s has no cell %s' % (library.args[0], name))


def find_arc(cell, pin_name, related, timing_type):
    for pin in cell.groups('pin'):
        if pin.args != [pin_name]:
            continue
        for timing in pin.groups('timing'):
            if timing.simple('related_pin', '').strip('"') == related and timing.simple('timing_type') == timing_type:
                return timing
    raise ViewError('cell %s has no %s arc from %s to %s' % (cell.args[0], timing_type, related, pin_name))


def arc_table(arc, kind):
    tables = arc.groups(kind)
    if len(tables) != 1:
        raise ViewError('arc has %d %s tables' % (len(tables), kind))
    return tables[0]


def kit_units(library, path):
    if library.simple('time_unit') != '"1ps"':
        raise ViewError('%s: time unit %s, expected 1ps' % (path, library.simple('time_unit')))


# Each measured arc: group, cell, pin, related pin, timing type, tables
MEASURED = [
    ('flop clock to output', 'SEQ', 'DFFHQNx1', 'QN', 'CLK', 'rising_edge', ('cell_rise', 'cell_fall')),
    ('buffer input to output', 'INVBUF', 'BUFx2', 'Y', 'A', 'combinational', ('cell_rise', 'cell_fall')),
    ('flop setup', 'SEQ', 'DFFHQNx1', 'D', 'CLK', 'setup_rising', ('rise_constraint', 'fall_constraint')),
    ('flop hold', 'SEQ', 'DFFHQNx1', 'D', 'CLK', 'hold_rising', ('rise_constraint', 'fall_constraint')),
]


def measure(kit, flavours):
    cache = {}
    rows = []
    for flavour in flavours:
        for label, group, base, pin, related, timing_type, kinds in MEASURED:
            cell_name = '%s_ASAP7_75t_%s' % (base, flavour)
            values = {}
            for corner in ('typical', 'slow', 'fast'):
                path = kit_file(kit, group, flavour, corner)
                if path not in cache:
                    cache[path] = read_liberty(path)
                    kit_units(cache[path], path)
                arc = find_arc(find_cell(cache[path], cell_name), pin, related, timing_type)
                for kind in kinds:
                    values[(kind, corner)] = middle_value(arc_table(arc, kind))
            for kind in kinds:
                rows.append({'flavour': flavour, 'cell': cell_name, 'arc': label, 'edge': kind,
                             'tt': values[(kind, 'typical')], 'ss': values[(kind, 'slow')],
                             'ff': values[(kind, 'fast')]})
    return rows


def ratio(row, corner):
    if row['tt'] <= 0.0:
        return None
    return row[corner] / row['tt']


# MEMORY VIEWS

KNOWN_TEMPLATES = {
    'lu_table_template': {('input_net_transition', 'total_output_net_capacitance'),
                          ('total_output_net_capacitance',),
                          ('related_pin_transition', 'constrained_pin_transition')},
    'power_lut_template': {('input_transition_time',)},
}
LIBRARY_GROUPS = {'operating_conditions', 'lu_table_template', 'power_lut_template', 'type', 'cell'}
CELL_GROUPS = {'memory', 'pin', 'bus'}
PIN_GROUPS = {'timing', 'internal_power', 'memory_read', 'memory_write'}
PIN_ATTRIBUTES = {'direction', 'capacitance', 'clock', 'min_period', 'max_capacitance', 'bus_type',
                  'max_transition'}
ARC_TABLES = {'rising_edge': {'cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'},
              'setup_rising': {'rise_constraint', 'fall_constraint'},
              'hold_rising': {'rise_constraint', 'fall_constraint'}}
ARC_ATTRIBUTES = {'related_pin', 'timing_type', 'timing_sense'}


def check_memory_units(library, path):
    expected = {'time_unit': '"1ns"', 'voltage_unit': '"1V"', 'current_unit': '"1uA"',
                'leakage_power_unit': '"1uW"', 'delay_model': 'table_lookup'}
    for name, value in expected.items():
        if library.simple(name) != value:
            raise ViewError('%s: %s is %s, expected %s' % (path, name, library.simple(name), value))
    if library.complex('capacitive_load_unit') != ['1', 'pf']:
        raise ViewError('%s: capacitive_load_unit %s, expected (1,pf)' % (path, library.complex('capacitive_load_unit')))


def derive(path, view, factors, conditions):
    library = read_liberty(path)
    check_memory_units(library, path)
    delay_factor = factors['delay']
    counts = {'delay': 0, 'transition': 0, 'setup': 0, 'hold': 0, 'min_period': 0}

    for group in library.groups():
        if group.kind not in LIBRARY_GROUPS:
            raise ViewError('%s: unknown library group %s' % (path, group.kind))
        if group.kind in KNOWN_TEMPLATES:
            variables = tuple(group.simple('variable_%d' % n) for n in (1, 2) if group.simple('variable_%d' % n))
            if variables not in KNOWN_TEMPLATES[group.kind]:
                raise ViewError('%s: template %s with variables %s' % (path, group.args[0], ', '.join(variables)))

    cells = library.groups('cell')
    if len(cells) != 1:
        raise ViewError('%s: %d cells, expected one memory' % (path, len(cells)))
    for pin in cells[0].groups():
        if pin.kind not in CELL_GROUPS:
            raise ViewError('%s: unknown cell group %s' % (path, pin.kind))
        if pin.kind == 'memory':
            continue
        for item in pin.items:
            if item[0] == 'simple' and item[1] not in PIN_ATTRIBUTES:
                raise ViewError('%s: pin %s has an unknown attribute %s' % (path, pin.args[0], item[1]))
            if item[0] == 'complex':
                raise ViewError('%s: pin %s has an unknown attribute %s' % (path, pin.args[0], item[1]))
        if pin.simple('min_period') is not None:
            pin.set_simple('min_period', format_number(float(pin.simple('min_period')) * factors['min_period']))
            counts['min_period'] += 1
        for group in pin.groups():
            if group.kind not in PIN_GROUPS:
                raise ViewError('%s: pin %s has an unknown group %s' % (path, pin.args[0], group.kind))
            if group.kind != 'timing':
                continue
            timing_type = group.simple('timing_type')
            if timing_type not in ARC_TABLES:
                raise ViewError('%s: pin %s has an unknown arc %s' % (path, pin.args[0], timing_type))
            for item in group.items:
                if item[0] == 'simple' and item[1] not in ARC_ATTRIBUTES:
                    raise ViewError('%s: arc on %s has an unknown attribute %s' % (path, pin.args[0], item[1]))
                if item[0] == 'complex':
                    raise ViewError('%s: arc on %s has an unknown attribute %s' % (path, pin.args[0], item[1]))
            for table in group.groups():
                if table.kind not in ARC_TABLES[timing_type]:
                    raise ViewError('%s: %s arc on %s has an unknown table %s' % (path, timing_type, pin.args[0], table.kind))
                if timing_type == 'rising_edge':
                    kind = 'delay' if table.kind.startswith('cell_') else 'transition'
                    scale_table(table, delay_factor)
                else:
                    kind = 'setup' if timing_type == 'setup_rising' else 'hold'
                    scale_table(table, factors[kind])
                counts[kind] += 1

    if counts['delay'] == 0 or counts['setup'] == 0 or counts['hold'] == 0:
        raise ViewError('%s: no clock-to-output, setup or hold arcs found' % path)

    # Library name, comment and conditions of the derived corner
    name = library.args[0]
    library.args = ['%s_%s' % (name, view)]
    library.set_simple('comment', '"%s view derived from the typical view: delay and transition x%.4f, setup x%.4f, '
                       'hold x%.4f, min_period x%.4f"' % (view, delay_factor, factors['setup'], factors['hold'],
                                                          factors['min_period']))
    for key, value in (('nom_temperature', conditions['temperature']), ('nom_voltage', conditions['voltage'])):
        library.set_simple(key, value)
    condition_name = 'derived_%s' % view
    for group in library.groups('operating_conditions'):
        group.args = [condition_name]
        group.set_simple('temperature', conditions['temperature'])
        group.set_simple('voltage', conditions['voltage'])
    library.set_simple('default_operating_conditions', condition_name)
    lines = []
    write_group(library, lines)
    return '\n'.join(lines) + '\n', counts


def kit_conditions(kit, corner):
    path = kit_file(kit, 'SEQ', 'SRAM', corner)
    library = read_liberty(path)
    temperature = library.simple('nom_temperature')
    voltage = library.simple('nom_voltage')
    if temperature is None or voltage is None:
        raise ViewError('%s: no nominal temperature or voltage' % path)
    return {'temperature': temperature, 'voltage': voltage}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--kit', required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument('--memory', action='append', required=True, help='typical view of a memory')
    parser.add_argument('--flavours', nargs='+', default=['R', 'L', 'SL', 'SRAM'])
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        # The typical views are read first, so that a view with something unknown
        # fails before the kit is measured
        unit = {'delay': 1.0, 'setup': 1.0, 'hold': 1.0, 'min_period': 1.0}
        for memory in args.memory:
            derive(memory, 'typical', unit, {'temperature': '25', 'voltage': '0.7'})
        rows = measure(args.kit, args.flavours)
        delays = [row for row in rows if row['arc'] in ('flop clock to output', 'buffer input to output')]
        setups = [row for row in rows if row['arc'] == 'flop setup']
        slow = max(ratio(row, 'ss') for row in delays)
        fast = min(ratio(row, 'ff') for row in delays)
        setup_ratios = [ratio(row, 'ss') for row in setups if ratio(row, 'ss') is not None]
        if not setup_ratios:
            raise ViewError('no flop setup time with a positive typical value')
        setup = max(max(setup_ratios), slow)
        factors = {
            'slow': {'delay': slow, 'setup': setup, 'hold': slow, 'min_period': slow},
            'fast': {'delay': fast, 'setup': 1.0, 'hold': 1.0, 'min_period': 1.0},
        }
        os.makedirs(args.out, exist_ok=True)
        report = ['# Memory views derived from the typical views by the kit\'s corner ratios (scripts/memory_views.py)',
                  '# middle of each table; ratio n/a where the typical value is not positive',
                  'flavour\tcell\tarc\tedge\ttt_ps\tss_ps\tff_ps\tss_ratio\tff_ratio']
        for row in rows:
            ss_ratio, ff_ratio = ratio(row, 'ss'), ratio(row, 'ff')
            report.append('%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s' % (
                row['flavour'], row['cell'], row['arc'], row['edge'], row['tt'], row['ss'], row['ff'],
                'n/a' if ss_ratio is None else '%.4f' % ss_ratio, 'n/a' if ff_ratio is None else '%.4f' % ff_ratio))
        report.append('')
        report.append('slow\tdelay %.4f\tsetup %.4f\thold %.4f\tmin_period %.4f' % (slow, setup, slow, slow))
        report.append('fast\tdelay %.4f\tsetup 1.0000\thold 1.0000\tmin_period 1.0000' % fast)
        for memory in args.memory:
            name = os.path.basename(memory).split('.')[0]
            for view, corner in (('slow', 'slow'), ('fast', 'fast')):
                text, counts = derive(memory, view, factors[view], kit_conditions(args.kit, corner))
                target = os.path.join(args.out, '%s_%s.lib' % (name, view))
                # A private temporary name, since levels built side by side may derive at once
                temporary = '%s.%d.new' % (target, os.getpid())
                with open(temporary, 'w') as channel:
                    channel.write(text)
                os.replace(temporary, target)
                check = read_liberty(target)
                if find_cell(check, name) is None:
                    raise ViewError('%s: the written view lost its cell' % target)
                report.append('%s\t%s\t%s' % (name, view, ' '.join('%s %d' % item for item in sorted(counts.items()))))
        temporary = os.path.join(args.out, 'ratios.tsv.%d.new' % os.getpid())
        with open(temporary, 'w') as channel:
            channel.write('\n'.join(report) + '\n')
        os.replace(temporary, os.path.join(args.out, 'ratios.tsv'))
    except (ViewError, OSError, ValueError, IndexError) as error:
        print('memory_views: %s' % error, file=sys.stderr)
        return 1
    print('memory_views: slow x%.4f (setup x%.4f), fast x%.4f, %d memories' % (slow, setup, fast, len(args.memory)))
    return 0


if __name__ == '__main__':
    sys.exit(main())

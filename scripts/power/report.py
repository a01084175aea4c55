#!/usr/bin/env python3
import argparse
import csv
import os
import sys
from collections import defaultdict

KINDS = [('clock_tree', 'clock tree'), ('register_clock', 'register clock pins'), ('logic', 'logic'),
         ('sram', 'SRAMs'), ('leakage', 'leakage')]
WINDOWS = [('workload', 'sign-off window (last segment)'), ('block', 'whole block'), ('idle', 'idle'),
           ('readout', 'whole block with its read-out')]
LIMIT_PCT = 3.0


def read_table(path):
    table = defaultdict(lambda: defaultdict(lambda: defaultdict(float)))
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            table[row['scope']][row['unit']][row['kind']] += float(row['mw'])
    return table


def read_summary(path):
    with open(path) as handle:
        return {row['scope']: row for row in csv.DictReader(handle, delimiter='\t')}


def signoff_figure(path, name):
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row['name'] == name and row['figure'] == 'power_mw':
                return float(row['value'])
    sys.exit('%s holds no power_mw of %s' % (path, name))


def total(units):
    return sum(sum(kinds.values()) for kinds in units.values())


def text_table(title, rows):
    header = ['unit'] + [label for _, label in KINDS] + ['total']
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title]
    for row in [header] + rows:
        lines.append('  '.join(str(cell).rjust(width) if i else str(cell).ljust(width)
                               for i, (cell, width) in enumerate(zip(row, widths))))
    return '\n'.join(lines) + '\n'


def rst_table(title, rows):
    header = ['Unit'] + [label.capitalize() for _, label in KINDS] + ['Total']
    lines = ['.. list-table:: %s' % title, '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append('   * - ' + str(row[0]))
        lines.extend('     - ' + str(cell) for cell in row[1:])
    return '\n'.join(lines) + '\n'


def row_of(label, kinds):
    values = [kinds.get(kind, 0.0) for kind, _ in KINDS]
    return [label] + ['%.3f' % value for value in values] + ['%.3f' % sum(values)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--partition', required=True, help='folder of the partition tables')
    parser.add_argument('--top', required=True, help='folder of the top tables')
    parser.add_argument('--partition-units', required=True)
    parser.add_argument('--top-units', required=True)
    parser.add_argument('--windows', required=True)
    parser.add_argument('--period-ns', type=float, required=True)
    parser.add_argument('--signoff', required=True, help='runs/signoff.csv')
    parser.add_argument('--signoff-partition', required=True)
    parser.add_argument('--signoff-top', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--tables', required=True, help='the tables again, in reStructuredText')
    arguments = parser.parse_args()

    partition_units = arguments.partition_units.split() + ['outside']
    top_units = arguments.top_units.split() + ['outside']
    with open(arguments.windows) as handle:
        windows = dict(line.split() for line in handle if line.strip())

    tables = {}
    for window, _ in WINDOWS:
        part = read_table(os.path.join(arguments.partition, window + '.tsv'))
        top = read_table(os.path.join(arguments.top, window + '.tsv'))
        if len(top) != 1 or not part:
            sys.exit('%s: the tables of window %s are incomplete' % (arguments.output, window))
        scopes = sorted(part)
        tables[window] = (scopes, part, next(iter(top.values())))

    # CALIBRATION
    scopes, part, top = tables['workload']
    first = part[scopes[0]]
    partition_mw = total(first)
    engine_mw = total(top) + len(scopes) * partition_mw
    reference_partition = signoff_figure(arguments.signoff, arguments.signoff_partition)
    reference_engine = signoff_figure(arguments.signoff, arguments.signoff_top)
    lines = ['Calibration in sign-off window %s to %s ns' % (windows['lastseg_from_ns'], windows['lastseg_to_ns'])]
    failed = False
    for label, ours, theirs in (
            ('partition %s' % scopes[0].split('/')[-1], partition_mw, reference_partition),
            ('engine, top and %d x %s' % (len(scopes), scopes[0].split('/')[-1]), engine_mw, reference_engine)):
        error = 100.0 * (ours - theirs) / theirs
        verdict = 'PASS' if abs(error) <= LIMIT_PCT else 'FAIL'
        failed |= verdict == 'FAIL'
        lines.append('%s %-34s %9.3f mW, sign-off %9.3f mW, %+.2f%% (at most %.0f%%)'
                     % (verdict, label, ours, theirs, error, LIMIT_PCT))
    calibration = '\n'.join(lines) + '\n'
    if failed:
        with open(arguments.output, 'w') as handle:
            handle.write(calibration + '\nThe block, idle and read-out figures do not count until the calibration '
                         'passes.\n')
        sys.stdout.write(calibration)
        sys.exit('POWER FAIL calibration against sign-off is off by more than %.0f%%' % LIMIT_PCT)

    # BREAKDOWN
    report = ''
    rst = []
    figures = []
    block_ns = int(windows['block_cycles']) * arguments.period_ns
    readout_ns = int(windows['readout_cycles']) * arguments.period_ns
    for window, title in WINDOWS:
        scopes, part, top = tables[window]
        first = part[scopes[0]]
        rows = [row_of(unit, first[unit]) for unit in partition_units if unit in first]
        rows.append(row_of('partition', {kind: sum(first[unit].get(kind, 0.0) for unit in first) for kind, _ in KINDS}))
        name = 'Partition %s, %s' % (scopes[0].split('/')[-1], title)
        report += text_table(name, rows) + '\n'
        rst.append(rst_table(name, rows))

        rows = [row_of(unit, top[unit]) for unit in top_units if unit in top]
        rows.append(row_of('top', {kind: sum(top[unit].get(kind, 0.0) for unit in top) for kind, _ in KINDS}))
        partitions = defaultdict(float)
        for scope in scopes:
            for unit in part[scope]:
                for kind, value in part[scope][unit].items():
                    partitions[kind] += value
        rows.append(row_of('%d partitions' % len(scopes), partitions))
        engine = {kind: sum(top[unit].get(kind, 0.0) for unit in top) + partitions[kind] for kind, _ in KINDS}
        rows.append(row_of('engine', engine))
        name = 'Engine, %s' % title
        report += text_table(name, rows) + '\n'
        rst.append(rst_table(name, rows))

        engine_mw = sum(engine.values())
        each = ' '.join('%.3f' % total(part[scope]) for scope in scopes)
        figures.append('%s engine %.3f mW, top %.3f mW, partitions %s mW'
                       % (window, engine_mw, total(top), each))
        if window == 'block':
            figures.append('block energy %.3f mW x %.3f us = %.1f nJ (%s cycles)'
                           % (engine_mw, block_ns / 1000, engine_mw * block_ns / 1000, windows['block_cycles']))
        if window == 'readout':
            figures.append('read-out energy %.3f mW x %.3f us = %.1f nJ (%s cycles, report of dwell %s)'
                           % (engine_mw, readout_ns / 1000, engine_mw * readout_ns / 1000, windows['readout_cycles'],
                              windows['readout_dwell']))

    summary = '\n'.join(figures) + '\n'
    with open(arguments.output, 'w') as handle:
        handle.write(calibration + '\n' + summary + '\n' + report)
    with open(arguments.tables, 'w') as handle:
        handle.write('\n'.join(rst))
    sys.stdout.write(calibration + summary)


if __name__ == '__main__':
    main()

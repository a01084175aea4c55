#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('log', help='log of the workload run without a trace')
    parser.add_argument('period_ns', type=float)
    parser.add_argument('output')
    arguments = parser.parse_args()

    with open(arguments.log) as handle:
        text = handle.read()
    verdicts = re.findall(r'^BENCH (PASS|FAIL.*)$', text, re.M)
    if verdicts != ['PASS']:
        sys.exit('%s: the workload run did not pass, so it gives no windows' % arguments.log)

    figures = dict(re.findall(r'^FIGURE (\w+) (\d+)$', text, re.M))
    releases = [int(cycle) for cycle in re.findall(r'^workload: half release seen at cycle (\d+)$', text, re.M)]
    block = re.search(r'^workload: power window on the last segment of block (\d+)$', text, re.M)
    if 'lastseg_from_ns' not in figures or 'lastseg_to_ns' not in figures or not block:
        sys.exit('%s: the run printed no power window' % arguments.log)
    block = int(block.group(1))
    if not 1 <= block < len(releases):
        sys.exit('%s: block %d has no half release before it' % (arguments.log, block))

    # The block ends with sign-off's window and is one release interval long,
    # so it holds every step of a block exactly once.
    last_from = int(figures['lastseg_from_ns'])
    last_to = int(figures['lastseg_to_ns'])
    cycles = releases[block] - releases[block - 1]
    block_from = last_to - round(cycles * arguments.period_ns)

    # READ-OUT
    # The block is the last of its dwell, and the read-out window runs on
    # until the last word of that dwell's report has left. The report must be
    # the one that the bench saw start after this block's release.
    case = re.search(r'^case workload: \d+ blocks, \d+ reports expected, N = (\d+)', text, re.M)
    starts = {int(dwell): int(latency) for dwell, latency
              in re.findall(r"^workload: report (\d+) starts (\d+) cycles after its last block's release$", text, re.M)}
    dwell = None
    if case:
        dwell_blocks = int(case.group(1))
        dwell = next((number for number in starts if (number + 1) * dwell_blocks - 1 == block), None)
    if dwell is None:
        sys.exit('%s: block %d ends no dwell whose report the bench saw start, so the read-out window has no end'
                 % (arguments.log, block))
    reports = [(int(first), int(last), int(end)) for number, first, last, end in re.findall(
        r'^power: report of dwell (\d+) from cycle (\d+) to cycle (\d+), last word at (\d+) ns$', text, re.M)
        if int(number) == dwell]
    if len(reports) != 1:
        sys.exit('%s: %d reports of dwell %d left the report port, so the read-out window has no end'
                 % (arguments.log, len(reports), dwell))
    first_cycle, last_cycle, readout_to = reports[0]
    bench_first = releases[block] + starts[dwell]
    if first_cycle != bench_first:
        sys.exit('%s: the report of dwell %d starts in cycle %d, but the bench saw it start in cycle %d'
                 % (arguments.log, dwell, first_cycle, bench_first))
    readout_cycles = round((readout_to - block_from) / arguments.period_ns)

    with open(arguments.output, 'w') as handle:
        handle.write('block %d\n' % block)
        handle.write('block_cycles %d\n' % cycles)
        handle.write('block_from_ns %d\n' % block_from)
        handle.write('lastseg_from_ns %d\n' % last_from)
        handle.write('lastseg_to_ns %d\n' % last_to)
        handle.write('readout_dwell %d\n' % dwell)
        handle.write('readout_cycles %d\n' % readout_cycles)
        handle.write('readout_to_ns %d\n' % readout_to)
        handle.write('snapshots %d,%d,%d,%d\n' % (block_from, last_from, last_to, readout_to))
    print('block %d: %d to %d ns (%d cycles), last segment %d to %d ns'
          % (block, block_from, last_to, cycles, last_from, last_to))
    print('block %d with the report of dwell %d (cycles %d to %d): %d to %d ns (%d cycles)'
          % (block, dwell, first_cycle, last_cycle, block_from, readout_to, readout_cycles))


if __name__ == '__main__':
    main()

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

    with open(arguments.output, 'w') as handle:
        handle.write('block %d\n' % block)
        handle.write('block_cycles %d\n' % cycles)
        handle.write('block_from_ns %d\n' % block_from)
        handle.write('lastseg_from_ns %d\n' % last_from)
        handle.write('lastseg_to_ns %d\n' % last_to)
        handle.write('snapshots %d,%d,%d\n' % (block_from, last_from, last_to))
    print('block %d: %d to %d ns (%d cycles), last segment %d to %d ns'
          % (block, block_from, last_to, cycles, last_from, last_to))


if __name__ == '__main__':
    main()

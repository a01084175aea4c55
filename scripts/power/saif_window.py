#!/usr/bin/env python3
import argparse
import re
import sys

# A net line: NAME (T0 n) (T1 n) (TZ n) (TX n) (TB n) (TC n)
RECORD = re.compile(r'^(\s*\(\S+) ((?:\((?:T0|T1|TZ|TX|TB|TC|IG) \d+\) ?)+)\)\s*$')
FIELD = re.compile(r'\((\w+) (\d+)\)')
DURATION = re.compile(r'^\(DURATION (\d+)\)\s*$')


def fields(text):
    return [(name, int(value)) for name, value in FIELD.findall(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='snapshot at the start of the window')
    parser.add_argument('end', help='snapshot at the end of the window, from the same trace')
    parser.add_argument('output')
    arguments = parser.parse_args()

    nets = 0
    with open(arguments.start) as start, open(arguments.end) as end, open(arguments.output, 'w') as output:
        for number, (early, late) in enumerate(zip(start, end), 1):
            early_duration = DURATION.match(early)
            late_duration = DURATION.match(late)
            if early_duration and late_duration:
                length = int(late_duration.group(1)) - int(early_duration.group(1))
                if length <= 0:
                    sys.exit('%s: the window is empty (%d)' % (arguments.output, length))
                output.write('(DURATION %d)\n' % length)
                continue
            early_record = RECORD.match(early)
            late_record = RECORD.match(late)
            if not early_record and not late_record:
                if early != late:
                    sys.exit('line %d: the snapshots differ outside the counts' % number)
                output.write(late)
                continue
            if not early_record or not late_record or early_record.group(1) != late_record.group(1):
                sys.exit('line %d: the snapshots name different nets' % number)
            counts = []
            for (name, first), (other, last) in zip(fields(early_record.group(2)), fields(late_record.group(2))):
                if name != other or last < first:
                    sys.exit('line %d: the counts of %s run backwards' % (number, early_record.group(1).strip()))
                counts.append('(%s %d)' % (name, last - first))
            output.write('%s %s)\n' % (late_record.group(1), ' '.join(counts)))
            nets += 1
        if next(start, None) is not None or next(end, None) is not None:
            sys.exit('the snapshots differ in length')
    print('%d nets in %s' % (nets, arguments.output))


if __name__ == '__main__':
    main()

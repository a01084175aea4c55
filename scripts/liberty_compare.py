#!/usr/bin/env python3
"""Largest change of each port's timing arcs between two Liberty views of one block, at common grid points."""
import argparse
import collections
import re
import sys

import numpy as np


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def numbers(text):
    return [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


def templates(text):
    result = {}
    for template in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[template.end():block_end(text, template.end())]
        result[template.group(1)] = [numbers(found) for found in re.findall(r"index_\d\s*\((.*?)\)", body, re.S)]
    return result


def arcs(path):
    text = open(path).read()
    axes_of = templates(text)
    result = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        body = text[pin.end():block_end(text, pin.end())]
        tables = {}
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = body[timing.end():block_end(body, timing.end())]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', group)
            key = (related.group(1) if related else "", kind.group(1) if kind else "combinational")
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w*)\s*\)\s*\{(.*?)\}",
                                     group, re.S):
                axes = list(axes_of.get(table.group(2), []))
                for number, found in re.findall(r"index_(\d)\s*\((.*?)\)", table.group(3), re.S):
                    while len(axes) < int(number):
                        axes.append([])
                    axes[int(number) - 1] = numbers(found)
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;",
                                                                               table.group(3), re.S).group(1))]
                tables[key + (table.group(1),)] = (axes, np.array(rows))
        result[pin.group(1)] = tables
    return result


def largest_change(before, after):
    """Largest difference at the grid points of the first table that lie inside the second one's axes."""
    axes, values = before
    other_axes, other = after
    if values.size == 1 or not axes:
        return abs(float(values.ravel()[0]) - float(other.ravel()[0]))
    if len(axes) == 1:
        inside = [x for x in axes[0] if other_axes[0][0] <= x <= other_axes[0][-1]]
        mine = np.interp(inside, axes[0], values.ravel())
        theirs = np.interp(inside, other_axes[0], other.ravel())
        return float(np.max(np.abs(mine - theirs)))
    change = 0.0
    for i, x in enumerate(axes[0]):
        if not other_axes[0][0] <= x <= other_axes[0][-1]:
            continue
        column = [np.interp(x, other_axes[0], other[:, j]) for j in range(other.shape[1])]
        for j, y in enumerate(axes[1]):
            if other_axes[1][0] <= y <= other_axes[1][-1]:
                change = max(change, abs(values[i, j] - np.interp(y, other_axes[1], column)))
    return float(change)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--over-ps", type=float, default=5.0, help="list ports whose arcs moved by more than this")
    parser.add_argument("--list-differing", action="store_true",
                        help="name the pins whose arcs differ in kind or clock, and compare the others")
    args = parser.parse_args()

    before = arcs(args.before)
    after = arcs(args.after)
    if set(before) != set(after):
        print("pins differ:", sorted(set(before) ^ set(after)))
        return 1

    by_port = collections.defaultdict(float)
    compared = 0
    differing = []
    for pin, tables in before.items():
        if set(tables) != set(after[pin]):
            print(f"arcs of {pin} differ: {sorted(set(tables) ^ set(after[pin]))}")
            if not args.list_differing:
                return 1
            differing.append(pin)
            continue
        for key, values in tables.items():
            compared += 1
            change = largest_change(values, after[pin][key]) * 1000.0
            port = re.sub(r"\[.*", "", pin)
            by_port[port] = max(by_port[port], change)

    print(f"{compared} tables compared")
    for port, change in sorted(by_port.items(), key=lambda item: -item[1]):
        if change > args.over_ps:
            print(f"{port:16s} {change:7.1f} ps")
    rest = max([change for change in by_port.values() if change <= args.over_ps] or [0.0])
    print(f"every other port at most {rest:.1f} ps")
    if differing:
        print(f"{len(differing)} pins not compared: {' '.join(differing)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

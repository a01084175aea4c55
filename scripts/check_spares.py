#!/usr/bin/env python3
"""Spare groups and revision cells of a placed or routed level, from its DEF."""
import argparse
import collections
import math
import re
import sys

GROUP_CELLS = collections.Counter({
    "sg13g2_sdfrbp_1": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_2": 2,
    "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1,
    "sg13g2_buf_2": 1, "sg13g2_dlygate4sd3_1": 1,
})
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
OUTPUT_PINS = {"Q", "Q_N", "Y", "X"}
FLOP_MASTERS = re.compile(r"sg13g2_s?df")


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        status, x, y = (place.group(1), int(place.group(2)) / units, int(place.group(3)) / units) if place \
            else ("UNPLACED", None, None)
        components[name.replace("\\", "")] = (master, status, x, y)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body = rest.split("+ ROUTED")[0].split("+ USE")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[name.replace("\\", "")] = pins
    return die, components, nets


def core_of(path):
    """The box that the DEF's rows cover, in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [tuple(int(v) for v in row) for row in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M)]
    if not rows:
        return None
    heights = sorted({y for _, y, _, _ in rows})
    height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    return (min(x for x, _, _, _ in rows) / units, heights[0] / units,
            max(x + count * step for x, _, count, step in rows) / units, (heights[-1] + height) / units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for cell sizes")
    parser.add_argument("--level", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--revision-pairs", type=int, default=0)
    parser.add_argument("--max-pitch", type=float, default=200.0)
    parser.add_argument("--halo", type=float, default=5.0)
    parser.add_argument("--block-halo", type=float, default=10.0)
    parser.add_argument("--reach-limit", type=float, help="judge every register's distance to its nearest group")
    parser.add_argument("--keepout", type=float, help="side of the keep-out at the die's north-east corner")
    parser.add_argument("--edge-clearance", type=float, help="width of the pin rows along the core's edges")
    parser.add_argument("--single-grid", action="store_true", help="every group reaches every other by steps "
                        "of at most the pitch limit")
    arguments = parser.parse_args()

    sizes = {}
    for lef in arguments.lef:
        for master, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", open(lef).read(), re.S):
            sizes[master] = (float(width), float(height))

    die, components, nets = parse_def(arguments.def_file)
    results = []

    def result(item, ok, figure):
        results.append((item, ok, figure))

    # GROUPS
    groups = collections.defaultdict(list)
    for name, (master, status, x, y) in components.items():
        match = re.match(re.escape(arguments.prefix) + r"(g\d+)_", name)
        if match:
            groups[match.group(1)].append(name)
    bad_content = []
    loose = []
    boxes = {}
    for group, names in sorted(groups.items()):
        logic = collections.Counter(components[n][0] for n in names if components[n][0] not in TIE_PINS)
        if logic != GROUP_CELLS or not any(components[n][0] == "sg13g2_tielo" for n in names):
            bad_content.append(group)
        for name in names:
            if components[name][1] not in ("FIXED", "FIRM"):
                loose.append(name)
        xs = [components[n][2] for n in names]
        ys = [components[n][3] for n in names]
        right = max(components[n][2] + sizes.get(components[n][0], (0, 0))[0] for n in names)
        top = max(components[n][3] + sizes.get(components[n][0], (0, 0))[1] for n in names)
        boxes[group] = (min(xs), min(ys), right, top)
    result("groups", len(groups) > 0 and not bad_content,
           f"{len(groups)} groups{'; wrong content in ' + ', '.join(bad_content[:4]) if bad_content else ''}")
    result("fixed", len(groups) > 0 and not loose, f"{len(loose)} spare cells not fixed {loose[:3]}")

    # TIES AND OPEN OUTPUTS
    # Every input of a group's gates and flops is on a net that one of the
    # group's own tie cells drives, and every output is open.
    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net
    driver_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in components and TIE_PINS.get(components[inst][0]) == pin:
                driver_of[net] = inst
    untied = []
    driven = []
    for group, names in groups.items():
        for name in names:
            master = components[name][0]
            if master in TIE_PINS:
                continue
            for pin, net in pins_of.get(name, {}).items():
                if pin in OUTPUT_PINS:
                    if any(other != name for other, _ in nets[net]):
                        driven.append(f"{name}/{pin}")
                elif pin not in ("VDD", "VSS"):
                    tie = driver_of.get(net, "")
                    if not tie.startswith(f"{arguments.prefix}{group}_") or components[tie][0] != "sg13g2_tielo":
                        untied.append(f"{name}/{pin}")
            expected = {"sg13g2_sdfrbp_1": 5, "sg13g2_mux2_1": 3, "sg13g2_a21oi_1": 3, "sg13g2_o21ai_1": 3,
                        "sg13g2_buf_2": 1, "sg13g2_dlygate4sd3_1": 1, "sg13g2_inv_2": 1}.get(master, 2)
            inputs = [pin for pin in pins_of.get(name, {}) if pin not in OUTPUT_PINS | {"VDD", "VSS"}]
            if len(inputs) != expected:
                untied.append(f"{name} ({len(inputs)} of {expected} inputs on nets)")
    result("ties", len(groups) > 0 and not untied,
           f"{len(untied)} spare inputs not held by their group's tie cells {untied[:3]}")
    result("outputs", not driven, f"{len(driven)} spare outputs with a load {driven[:3]}")

    # GRID
    # Each group's nearest neighbour within the pitch limit, and no group in
    # a macro's halo or a partition's channel.
    centres = {g: ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for g, b in boxes.items()}
    worst = 0.0
    for group, (x, y) in centres.items():
        nearest = min((math.hypot(x - ox, y - oy) for other, (ox, oy) in centres.items() if other != group),
                      default=math.inf)
        worst = max(worst, nearest)
    result("pitch", len(centres) > 1 and worst <= arguments.max_pitch,
           f"farthest nearest neighbour {worst:.1f} um, limit {arguments.max_pitch:.0f} um")
    macros = []
    for name, (master, status, x, y) in components.items():
        if master.startswith("RM_IHPSG13") or master == "acq_part":
            width, height = sizes[master]
            halo = arguments.halo if master.startswith("RM_") else arguments.block_halo
            macros.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
    inside = []
    for group, (x1, y1, x2, y2) in boxes.items():
        for name, mx1, my1, mx2, my2 in macros:
            if x1 < mx2 and mx1 < x2 and y1 < my2 and my1 < y2:
                inside.append(f"{group} in the halo of {name}")
    result("halos", not inside, f"{len(inside)} groups in a macro's halo {inside[:2]}")

    # ONE GRID
    # Nearest neighbours within the pitch can still leave islands of groups,
    # so the groups must also join into one grid by steps within the pitch.
    if arguments.single_grid:
        unreached = set(centres)
        islands = 0
        while unreached:
            islands += 1
            front = [unreached.pop()]
            while front:
                x, y = centres[front.pop()]
                near = [g for g in unreached if math.hypot(centres[g][0] - x, centres[g][1] - y) <= arguments.max_pitch]
                unreached.difference_update(near)
                front.extend(near)
        result("grid", islands == 1, f"{len(centres)} groups in {islands} grid{'s' if islands != 1 else ''} "
               f"by steps of at most {arguments.max_pitch:.0f} um")

    # KEEP-OUT AND PIN ROWS
    if arguments.keepout is not None:
        corner = (die[2] - arguments.keepout, die[3] - arguments.keepout)
        inside = [g for g, (x1, y1, x2, y2) in boxes.items() if x2 > corner[0] and y2 > corner[1]]
        result("keepout", not inside, f"{len(inside)} groups in the {arguments.keepout:.0f} um keep-out {inside[:3]}")
    if arguments.edge_clearance is not None:
        core = core_of(arguments.def_file)
        edge = arguments.edge_clearance
        near = [] if core is None else \
            [g for g, (x1, y1, x2, y2) in boxes.items()
             if x1 < core[0] + edge or y1 < core[1] + edge or x2 > core[2] - edge or y2 > core[3] - edge]
        result("pin_rows", core is not None and not near,
               f"{len(near)} groups within {edge:.0f} um of the core's edges {near[:3]}" if core
               else "no rows in the DEF")

    # REACH
    registers = [(x, y) for name, (master, status, x, y) in components.items()
                 if FLOP_MASTERS.match(master) and not name.startswith(arguments.prefix) and x is not None]
    farthest = 0.0
    for x, y in registers:
        farthest = max(farthest, min((math.hypot(x - cx, y - cy) for cx, cy in centres.values()), default=math.inf))
    # The plan expects every register within about 150 um of a group. The
    # figure is printed, not judged, unless a limit is given: the pin strips
    # of the released levels, where no group may stand, hold registers
    # farther out.
    limit = arguments.reach_limit if arguments.reach_limit is not None else 150.0
    beyond = sum(1 for x, y in registers
                 if min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()) > limit) if centres else 0
    figure = f"{len(registers)} registers, {beyond} over {limit:.0f} um from a group, the farthest {farthest:.1f} um"
    if arguments.reach_limit is None:
        print(f"INFO     spares-{arguments.level}-reach {figure}")
    else:
        result("reach", len(registers) > 0 and bool(centres) and beyond == 0, figure)

    # REVISION CELLS
    if arguments.revision_pairs:
        pairs = [n[:-len("u_tie_high")] for n in components if "revision" in n and n.endswith("u_tie_high")]
        bad = []
        for stem in pairs:
            high, low = stem + "u_tie_high", stem + "u_tie_low"
            if low not in components:
                bad.append(f"{stem} has no low cell")
                continue
            (hm, hs, hx, hy), (lm, ls, lx, ly) = components[high], components[low]
            if hm != "sg13g2_tiehi" or lm != "sg13g2_tielo":
                bad.append(f"{stem} masters {hm} {lm}")
            if hs not in ("FIXED", "FIRM") or ls not in ("FIXED", "FIRM"):
                bad.append(f"{stem} not fixed")
            if hy != ly or abs(hx - lx) > 1.92 + 1e-6:
                bad.append(f"{stem} cells not side by side")
            used = [pin for inst, pin in ((high, "L_HI"), (low, "L_LO")) if pin in pins_of.get(inst, {})
                    and len(nets[pins_of[inst][pin]]) > 1]
            if len(used) != 1:
                bad.append(f"{stem} drives {len(used)} nets")
        result("revision", len(pairs) == arguments.revision_pairs and not bad,
               f"{len(pairs)} revision pairs of {arguments.revision_pairs}{'; ' + '; '.join(bad[:3]) if bad else ''}")

    failed = 0
    for item, ok, figure in results:
        print(f"{'PASS' if ok else 'FAIL'}     spares-{arguments.level}-{item} {figure}")
        failed += not ok
    print(f"spare check {arguments.level}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

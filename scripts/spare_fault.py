#!/usr/bin/env python3
"""Copy of a spared DEF with one group moved into the 512x64's halo and one spare input on another group's tie,
or with --revision, a top copy whose first revision pair is parted. A top in a row takes --row (a register far
from every group, and groups in the keep-out, a pin row and a channel) or --split (the grid cut in two)."""
import math
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def group_places(text):
    """Each spare group's mean cell place, in database units."""
    places = {}
    for group, x, y in re.findall(r"- (spare_g\d+)_\w+ sg13g2_\w+ \+ \w+ \( (\d+) (\d+) \)", text):
        places.setdefault(group, []).append((int(x), int(y)))
    return {g: (sum(x for x, _ in p) / len(p), sum(y for _, y in p) / len(p)) for g, p in places.items()}


def move_group(text, group, x, y):
    """The group's cells shifted together so that its first cell lands at x, y."""
    first = []

    def shift(match):
        cell_x, cell_y = int(match.group(2)), int(match.group(3))
        if not first:
            first.append((cell_x, cell_y))
        return f"{match.group(1)}( {int(x + cell_x - first[0][0])} {int(y + cell_y - first[0][1])} )"

    text, count = re.subn(rf"(- {group}_\w+ \S+ \+ \w+ )\( (\d+) (\d+) \)", shift, text)
    if count == 0:
        sys.exit(f"group {group} not found")
    return text


# TOP IN A ROW
if "--row" in sys.argv[3:] or "--split" in sys.argv[3:]:
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    places = group_places(text)
    if len(places) < 4:
        sys.exit("too few spare groups in " + source)
    notes = []
    if "--split" in sys.argv[3:]:
        # The groups within 130 um of the middle column go, which leaves two
        # grids whose groups each still have a neighbour within the pitch.
        middle = sorted(x for x, _ in places.values())[len(places) // 2]
        removed = [g for g, (x, _) in places.items() if abs(x - middle) <= 130 * units]
        for group in removed:
            text, count = re.subn(rf"\n\s*- {group}_\w+ [^;]*;", "", text)
        notes.append(f"removed {len(removed)} groups within 130 um of x {middle / units:.1f} um")
    else:
        rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M)]
        core_x, core_y = min(x for x, _ in rows), min(y for _, y in rows)
        parts = {name: (int(x), int(y)) for name, x, y in
                 re.findall(r"- (u_part\d) acq_part \+ \w+ \( (\d+) (\d+) \)", text)}
        if "u_part2" not in parts:
            sys.exit("no u_part2 in " + source)
        # The group nearest the north-east corner goes into the keep-out, the
        # one nearest the middle of the south edge into the pin rows there, and
        # the one nearest u_part2 into the channel west of it.
        def nearest(x, y, taken):
            return min((g for g in places if g not in taken), key=lambda g: math.hypot(places[g][0] - x, places[g][1] - y))
        keepout = nearest(die[2], die[3], [])
        text = move_group(text, keepout, die[2] - 100 * units, die[3] - 100 * units)
        pin_row = nearest((die[0] + die[2]) / 2, core_y, [keepout])
        text = move_group(text, pin_row, places[pin_row][0], core_y)
        channel = nearest(*parts["u_part2"], [keepout, pin_row])
        text = move_group(text, channel, parts["u_part2"][0] - 15 * units, parts["u_part2"][1] + 300 * units)
        notes.append(f"moved {keepout} into the keep-out, {pin_row} to the south pin rows, {channel} into the "
                     f"channel west of u_part2")

        # The first register outside the groups goes where the die is farthest
        # from every group left in the grid.
        left = [p for g, p in group_places(text).items() if g not in (keepout, pin_row, channel)]
        step = 50 * units
        spots = [(x, y) for x in range(die[0], die[2], step) for y in range(die[1], die[3], step)]
        spot = max(spots, key=lambda p: min(math.hypot(p[0] - gx, p[1] - gy) for gx, gy in left))
        match = re.search(r"(- (?!spare_)(\S+) sg13g2_s?df\w+ \+ \w+ )\( (\d+) (\d+) \)", text)
        if not match:
            sys.exit("no register in " + source)
        text = text.replace(match.group(0), f"{match.group(1)}( {spot[0]} {spot[1]} )", 1)
        distance = min(math.hypot(spot[0] - gx, spot[1] - gy) for gx, gy in left) / units
        notes.append(f"moved register {match.group(2)} {distance:.0f} um from the nearest group")
    open(target, "w").write(text)
    print("; ".join(notes))
    sys.exit(0)

# PARTED REVISION PAIR
if "--revision" in sys.argv[3:]:
    match = re.search(r"(- \S*revision\S*u_tie_low \S+ \+ \w+ )\( (\d+) (\d+) \)", text)
    if not match:
        sys.exit("no revision cell in " + source)
    text = text.replace(match.group(0), f"{match.group(1)}( {int(match.group(2)) + 20 * units} {match.group(3)} )", 1)
    open(target, "w").write(text)
    print(f"moved {match.group(1).split()[1]} by 20 um")
    sys.exit(0)

# MOVED GROUP
# The middle group goes into the 512x64, so that its halo check fails and the
# registers around its grid point lose their group.
groups = sorted(set(re.findall(r"- (spare_g\d+)_\w+ sg13g2_", text)))
if not groups:
    sys.exit("no spare groups in " + source)
moved = groups[len(groups) // 2]
macro = re.search(r"- \S+ RM_IHPSG13_1P_512x64_c2_bm_bist \+ \w+ \( (\d+) (\d+) \)", text)
if not macro:
    sys.exit("no 512x64 in " + source)
macro_x, macro_y = int(macro.group(1)), int(macro.group(2))
first = None


def move(match):
    global first
    x, y = int(match.group(2)), int(match.group(3))
    if first is None:
        first = (x, y)
    return f"{match.group(1)}( {macro_x + 20 * units + x - first[0]} {macro_y + 20 * units + y - first[1]} )"


text, count = re.subn(rf"(- {moved}_\w+ \S+ \+ \w+ )\( (\d+) (\d+) \)", move, text)
if count == 0:
    sys.exit(f"group {moved} not found")

# FOREIGN TIE
# The first group's nand0 input A leaves its own tie net for the last group's.
pin = f"( {groups[0]}_nand0 A )"
if pin not in text:
    sys.exit(f"{pin} not found")
text = text.replace(pin + " ", "", 1) if pin + " " in text else text.replace(pin, "", 1)
text, count = re.subn(rf"(- {groups[-1]}_low0 \( {groups[-1]}_tie0 L_LO \))", rf"\1 {pin}", text, count=1)
if count == 0:
    sys.exit(f"tie net {groups[-1]}_low0 not found")
open(target, "w").write(text)
print(f"moved {moved} ({count} cells) into the 512x64 and put {pin} on {groups[-1]}_low0")

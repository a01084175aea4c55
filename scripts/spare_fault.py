#!/usr/bin/env python3
"""Copy of a spared DEF with one group moved into the 512x64's halo and one spare input on another group's tie,
or with --revision, a top copy whose first revision pair is parted."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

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

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the patched layout before routing")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--map", required=True, help="layer map of the flow's GDS")
parser.add_argument("--touched", required=True, help="nets that the stage routes again")
parser.add_argument("--layer", default="Metal5")
parser.add_argument("--gds-layer", type=int, default=67)
parser.add_argument("--clearance", type=float, default=0.45, help="um kept from every shape already on the layer")
parser.add_argument("--wide", type=float, default=0.3, help="um from which a shape counts as wide")
parser.add_argument("--wide-clearance", type=float, default=1.0, help="um kept from wide shapes")
parser.add_argument("--margin", type=float, default=10.0, help="um round the pins of each routed net")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# NETS TO ROUTE
with open(args.touched) as handle:
    touched = {name.strip().replace("\\", "") for name in handle if name.strip()}
if not touched:
    sys.exit(f"no nets in {args.touched}")

# LAYOUT
# Every shape of the layer as the GDS would carry it: wires, vias, supply
# straps, and the blocks' own shapes and obstructions.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.map_file = args.map
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
dbu = layout.dbu
taken = db.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).layer == args.gds_layer:
        taken += db.Region(top.begin_shapes_rec(index))
taken.merge()

# AREA OF THE NETS
# The pins of each routed net, from its cells' outlines in the DEF
sizes = {}
for path in args.lef:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
cells = {}
units = 1000
with open(args.def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                cells[match.group(1).replace("\\", "")] = db.Box(round(x / dbu), round(y / dbu),
                                                                  round((x + width) / dbu), round((y + height) / dbu))
area = db.Region()
found = set()
with open(args.def_file) as handle:
    inside = False
    current = None
    pins = []
    for line in handle:
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        words = line.split()
        if words[:1] == ["-"]:
            current = words[1].replace("\\", "")
            pins = []
        if current in touched:
            pins += [cells[inst.replace("\\", "")] for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                     if inst.replace("\\", "") in cells]
            if line.rstrip().endswith(";"):
                box = db.Box()
                for pin in pins:
                    box += pin
                if not box.empty():
                    area.insert(box.enlarged(round(args.margin / dbu)))
                    found.add(current)
                current = None
missing = touched - found
if missing:
    sys.exit(f"nets without placed pins in {args.def_file}: {' '.join(sorted(missing)[:8])}")
area.merge()

# BLOCKAGES
# The area less every shape on the layer with its clearance, cut into
# rectangles. The clearance of 0.45 um keeps a blockage beyond every spacing
# rule of a wire already there, so the router leaves that wire alone, and
# still too near the next track (0.42 um pitch, 0.2 um wide, 0.21 um apart)
# for a new wire to pass. At 0.25 um the router moved some 350 neighbours,
# and at 0.65 um new wires ran along the next tracks. Wide shapes, such as
# clock wires on a rule of their own, keep more room.
half = round(args.wide / dbu / 2)
wide = taken.sized(-half).sized(half)
free = area - (taken - wide).sized(round(args.clearance / dbu)) - wide.sized(round(args.wide_clearance / dbu))
rectangles = free.decompose_trapezoids_to_region()
scale = units * dbu
count = 0
with open(args.out, "w") as handle:
    for polygon in rectangles.each():
        box = polygon.bbox()
        if polygon.area() != box.area():
            sys.exit(f"blockage {polygon} is not a rectangle")
        if True:
            handle.write(f"{args.layer} {round(box.left * scale)} {round(box.bottom * scale)} "
                         f"{round(box.right * scale)} {round(box.top * scale)}\n")
            count += 1
print(f"{count} {args.layer} blockages over {area.area() * dbu * dbu:.0f} um2 round {len(found)} nets, "
      f"{free.area() * dbu * dbu:.0f} um2 free of shapes")

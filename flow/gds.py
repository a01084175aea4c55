import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DESIGN
# Every cell of the DEF comes in as an empty cell of its master's name, which
# the cell layouts then fill.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.map_file = args.map
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.instance_property_name = "def_name"
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# MACRO PLACEMENT
# The reader leaves a mirrored or rotated block without the shift that puts
# its outline's lower left corner at the DEF location when the block's LEF
# gives no ORIGIN, as the partition's abstract does. Every instance that is
# not a kit standard cell is therefore placed again from the DEF and the
# LEF's SIZE.
sizes = {}
for path in args.lef:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro is not None and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
placements = {}
def_units = 1000
with open(args.def_file) as handle:
    inside = False
    for line in handle:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            def_units = int(words[3])
        elif words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"] and len(words) >= 3 and words[2] in sizes \
                and not words[2].startswith("sg13g2_") and "(" in words:
            at = words.index("(")
            placements[words[1].replace("\\", "")] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
dbu_per_micron = round(1.0 / layout.dbu)
placed = 0
for instance in list(top.each_inst()):
    name = instance.property("def_name")
    if name is None or str(name).replace("\\", "") not in placements:
        continue
    master, x, y, orient = placements[str(name).replace("\\", "")]
    width, height = sizes[master]
    rotation = db.Trans(orientations[orient], 0, 0)
    outline = db.Box(0, 0, round(width * dbu_per_micron), round(height * dbu_per_micron)).transformed(rotation)
    x = round(x * dbu_per_micron / def_units)
    y = round(y * dbu_per_micron / def_units)
    instance.trans = db.Trans(orientations[orient], x - outline.left, y - outline.bottom)
    placed += 1
if placed != len(placements):
    print(f"placed {placed} of {len(placements)} macro instances of the DEF", file=sys.stderr)
    sys.exit(1)
print(f"placed {placed} macro instances from the DEF")

# CELL LAYOUTS
# Kit cells that two files both hold are not always drawn alike (the SRAMs of
# the kit and of the platform differ in their shared leaf cells), so each
# master's tree is copied under names of its own. Only the standard cells are
# shared, since every level streams them from the same file.
sources = []
for path in args.gds:
    source = db.Layout()
    source.read(path)
    sources.append((path, source))

copied = {}


def copy_tree(source, source_index, target_index=None):
    key = (id(source), source_index)
    if key in copied:
        return copied[key]
    cell = source.cell(source_index)
    if target_index is None:
        existing = layout.cell(cell.name)
        if cell.name.startswith("sg13g2_") and existing is not None:
            if not existing.is_empty():
                copied[key] = existing.cell_index()
                return copied[key]
            target_index = existing.cell_index()
        else:
            name = cell.name if existing is None else layout.unique_cell_name(cell.name)
            target_index = layout.add_cell(name)
    copied[key] = target_index
    target = layout.cell(target_index)
    for layer in source.layer_indexes():
        shapes = cell.shapes(layer)
        if not shapes.is_empty():
            target.shapes(layout.layer(source.get_info(layer))).insert(shapes)
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = copy_tree(source, instance.cell_index)
        target.insert(array)
    return target_index


masters = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
missing = []
for master in masters:
    if not master.is_empty():
        continue
    for path, source in sources:
        found = source.cell(master.name)
        if found is not None:
            copy_tree(source, found.cell_index(), master.cell_index())
            break
    else:
        if not any(master.name.startswith(prefix) for prefix in args.allow_empty):
            missing.append(master.name)

if missing:
    print("cells without a layout: " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

layout.write(args.out)
print(f"wrote {args.out}: top cell {top.name}, {layout.cells()} cells")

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
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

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

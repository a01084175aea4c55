import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base", help="GDS of the base layout")
parser.add_argument("changed", help="GDS of the changed layout")
parser.add_argument("--layers", help="KLayout layer properties with the kit's layer names",
                    default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--report", help="file that also gets the table and the verdict")
args = parser.parse_args()

# Layers of the wiring, which a metal-only change may touch
WIRING = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])$")

# Purposes that are not written to a mask
ANNOTATION = {"pin", "text", "label", "net", "boundary", "nofill", "noqrc", "lvs"}

lines = []


def say(text):
    print(text)
    lines.append(text)


def stop(text):
    say(f"FAIL gds-compare: {text}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(2)


# LAYER NAMES
names = {}
try:
    for entry in ElementTree.parse(args.layers).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.match(r"^\s*(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
except (OSError, ElementTree.ParseError) as error:
    stop(f"cannot read the layer names in {args.layers}: {error}")
if not names:
    stop(f"no layer names in {args.layers}")


def layer_name(key):
    return names.get(key, f"unknown{key[0]}/{key[1]}")


def is_wiring(key):
    return WIRING.match(layer_name(key).split(".")[0]) is not None


# LAYOUTS
def load(path):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


base, base_top = load(args.base)
changed, changed_top = load(args.changed)
if abs(base.dbu - changed.dbu) > 1e-12:
    stop(f"database units differ: {base.dbu} and {changed.dbu} um")


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[index] = (info.layer, info.datatype)
    return keys


base_keys = layer_keys(base)
changed_keys = layer_keys(changed)
base_index = {key: index for index, key in base_keys.items()}
changed_index = {key: index for index, key in changed_keys.items()}


# CELL SIGNATURES
# A cell's signature covers its own shapes layer by layer and its instances
# by the signature of their cell and their placement, so cells of equal
# content match whatever their names. Properties are not mask data.
def shape_text(shape):
    if shape.is_box():
        return "b" + str(shape.box)
    if shape.is_path():
        return "p" + str(shape.path)
    if shape.is_text():
        return "t" + str(shape.text)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "g" + str(shape.polygon)
    return "o" + str(shape.polygon)


def placement(instance):
    array = instance.cell_inst
    place = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        place += f" {array.a} {array.b} {array.na} {array.nb}"
    return place


def layer_digest(cell, index):
    shapes = cell.shapes(index)
    if shapes.is_empty():
        return None
    digest = hashlib.sha1()
    for text in sorted(shape_text(shape) for shape in shapes.each()):
        digest.update(text.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def signatures(layout, keys):
    own = {}
    full = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        layers = {}
        for index, key in keys.items():
            digest = layer_digest(cell, index)
            if digest is not None:
                layers[key] = digest
        own[cell_index] = layers
        digest = hashlib.sha1()
        for key in sorted(layers):
            digest.update(f"{key} {layers[key]}\n".encode())
        children = sorted(f"{full[instance.cell_index]} {placement(instance)}" for instance in cell.each_inst())
        for child in children:
            digest.update(child.encode())
            digest.update(b"\n")
        full[cell_index] = digest.hexdigest()
    return own, full


base_own, base_full = signatures(base, base_keys)
changed_own, changed_full = signatures(changed, changed_keys)


# COMPARISON
# Instances match by the signature of their cell and their placement. Those
# left over are paired by cell name and placement, and such a pair is compared
# one level down. Every other leftover instance, and every layer whose own
# shapes differ, marks an area in which the layer is flattened on both sides
# and compared by XOR, so that only a change of the drawn geometry counts.
differences = defaultdict(lambda: [0, 0.0])
cells_compared = {}
changed_cells = []


def add_area(areas, key, box):
    if not box.empty():
        areas[key].insert(box)


def flattened(layout, cell, index, area):
    if index is None:
        return db.Region()
    region = db.Region(db.RecursiveShapeIterator(layout, cell, index, area, False))
    return region & area


def compare(base_cell, changed_cell, path):
    pair = (base_cell.cell_index(), changed_cell.cell_index())
    if pair in cells_compared:
        return
    cells_compared[pair] = True
    if base_full[pair[0]] == changed_full[pair[1]]:
        return
    changed_cells.append(path)
    areas = defaultdict(db.Region)

    # OWN SHAPES
    base_layers = base_own[pair[0]]
    changed_layers = changed_own[pair[1]]
    for key in set(base_layers) | set(changed_layers):
        if base_layers.get(key) == changed_layers.get(key):
            continue
        base_shapes = base_cell.shapes(base_index[key]) if key in base_index else None
        changed_shapes = changed_cell.shapes(changed_index[key]) if key in changed_index else None
        base_region = db.Region(base_shapes) if base_shapes is not None else db.Region()
        changed_region = db.Region(changed_shapes) if changed_shapes is not None else db.Region()
        for polygon in (base_region ^ changed_region).each():
            add_area(areas, key, polygon.bbox())
        base_texts = Counter(str(shape.text) for shape in base_shapes.each(db.Shapes.STexts)) \
            if base_shapes is not None else Counter()
        changed_texts = Counter(str(shape.text) for shape in changed_shapes.each(db.Shapes.STexts)) \
            if changed_shapes is not None else Counter()
        text_changes = sum(((base_texts - changed_texts) + (changed_texts - base_texts)).values())
        if text_changes:
            differences[key][0] += text_changes

    # INSTANCES
    base_left = defaultdict(list)
    for instance in base_cell.each_inst():
        base_left[(base_full[instance.cell_index], placement(instance))].append(instance)
    changed_only = []
    for instance in changed_cell.each_inst():
        found = base_left.get((changed_full[instance.cell_index], placement(instance)))
        if found:
            found.pop()
        else:
            changed_only.append(instance)
    base_only = [instance for group in base_left.values() for instance in group]
    by_name = defaultdict(list)
    for instance in base_only:
        by_name[(instance.cell.name, placement(instance))].append(instance)
    unpaired = []
    for instance in changed_only:
        partners = by_name.get((instance.cell.name, placement(instance)))
        if partners:
            partner = partners.pop()
            compare(partner.cell, instance.cell, f"{path}/{instance.cell.name}")
        else:
            unpaired.append((changed, changed_keys, instance))
    unpaired += [(base, base_keys, instance) for group in by_name.values() for instance in group]
    for layout, keys, instance in unpaired:
        for index, key in keys.items():
            add_area(areas, key, instance.bbox(index))

    # GEOMETRY
    for key, area in areas.items():
        area.merge()
        base_region = flattened(base, base_cell, base_index.get(key), area)
        changed_region = flattened(changed, changed_cell, changed_index.get(key), area)
        delta = (base_region ^ changed_region).merged()
        if not delta.is_empty():
            differences[key][0] += delta.count()
            differences[key][1] += delta.area() * base.dbu * base.dbu


compare(base_top, changed_top, base_top.name)

# REPORT
say(f"base {args.base}: top cell {base_top.name}, {base.cells()} cells")
say(f"changed {args.changed}: top cell {changed_top.name}, {changed.cells()} cells")
say(f"cells that differ: {len(changed_cells)}" + (f" ({', '.join(changed_cells[:8])})" if changed_cells else ""))
ordered = sorted(differences.items(), key=lambda item: (item[1][0], item[1][1], item[0]))
if ordered:
    say(f"{'layer':<24} {'gds':>7} {'changes':>9} {'area_um2':>12}  kind")
for key, (count, area) in ordered:
    kind = "wiring" if is_wiring(key) else "base"
    say(f"{layer_name(key):<24} {key[0]:>3}/{key[1]:<3} {count:>9} {area:>12.3f}  {kind}")
masks = []
for key, _ in ordered:
    name, _, purpose = layer_name(key).partition(".")
    if purpose not in ANNOTATION and name not in masks:
        masks.append(name)
say("masks changed: " + (", ".join(masks) if masks else "none"))
base_changes = [layer_name(key) for key, _ in ordered if not is_wiring(key)]
if base_changes:
    say(f"FAIL gds-compare: base layers differ: {', '.join(base_changes)}")
else:
    say(f"PASS gds-compare: {len(ordered)} layers differ, all of them metal or via")
if args.report:
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
sys.exit(1 if base_changes else 0)

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--kind", choices=["wires", "cell", "poly"], required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu

# WIRES
# One Metal2 shape of the top moves up by one track and one via goes, which
# changes metal and via layers alone.
if args.kind == "wires":
    metal2 = layout.find_layer(10, 0)
    if metal2 is None:
        sys.exit("no Metal2 shapes in " + args.gds)
    shapes = sorted(top.shapes(metal2).each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
    if not shapes:
        sys.exit("no Metal2 shape in the top cell of " + args.gds)
    shapes[0].transform(db.Trans(0, round(0.42 / dbu)))
    vias = sorted((instance for instance in top.each_inst() if instance.cell.name.upper().startswith("VIA")),
                  key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))
    if not vias:
        sys.exit("no via instance in the top cell of " + args.gds)
    print(f"moved Metal2 shape {shapes[0].bbox()} up 0.42 um, removed via {vias[0].cell.name} at {vias[0].trans.disp}")
    vias[0].delete()

# POLY
# One GatPoly shape inside the layout of the most used logic cell moves right
# by 10 nm, which changes every copy of that cell below the top.
elif args.kind == "poly":
    gate_poly = layout.find_layer(5, 0)
    uses = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
            uses[instance.cell_index] = uses.get(instance.cell_index, 0) + 1
    if gate_poly is None or not uses:
        sys.exit("no logic cell with GatPoly in " + args.gds)
    cell = layout.cell(max(uses, key=lambda index: (uses[index], layout.cell(index).name)))
    shapes = sorted(cell.shapes(gate_poly).each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
    if not shapes:
        sys.exit(f"no GatPoly shape in {cell.name}")
    print(f"moved GatPoly shape {shapes[0].bbox()} of {cell.name} ({uses[cell.cell_index()]} placed) right by 10 nm")
    shapes[0].transform(db.Trans(round(0.01 / dbu), 0))

# CELL
# One placed standard cell other than fill moves right by one site, which
# changes its base layers.
else:
    cells = sorted((instance for instance in top.each_inst()
                    if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith("sg13g2_fill")),
                   key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))
    if not cells:
        sys.exit("no standard cell in the top cell of " + args.gds)
    moved = cells[len(cells) // 2]
    print(f"moved {moved.cell.name} at {moved.trans.disp} right by 0.48 um")
    moved.transform(db.Trans(round(0.48 / dbu), 0))

layout.write(args.out)

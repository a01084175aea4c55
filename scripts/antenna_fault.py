import sys

import klayout.db as db

cells, out = sys.argv[1], sys.argv[2]

kit = db.Layout()
kit.read(cells)
layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("antenna_fault")


def copy(name):
    cell = layout.create_cell(name)
    cell.copy_tree(kit.cell(name))
    return cell


def um(*values):
    return [round(value / layout.dbu) for value in values]


inverter = copy("sg13g2_inv_1")
diode = copy("sg13g2_antennanp")
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)

# PLATES
# Each inverter's input pin takes a 40 x 40 um Metal1 plate, about 1,600 um2
# against well under 1 um2 of gate. The upper one also reaches a diode, but
# only through Metal2, which the kit's deck counts as protection and the
# stricter copy does not.
for y in (0, 60):
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(*um(0, y))))
    top.shapes(metal1).insert(db.Box(*um(-1, y + 1.6, 0.4, y + 1.8)))
    top.shapes(metal1).insert(db.Box(*um(-41, y - 19, -1, y + 21)))

# DIODE OVER METAL2
top.insert(db.CellInstArray(diode.cell_index(), db.Trans(*um(5, 60))))
top.shapes(via1).insert(db.Box(*um(-2, 61.46, -1.81, 61.65)))
top.shapes(metal2).insert(db.Box(*um(-2.1, 61.4, 5.9, 61.7)))
top.shapes(via1).insert(db.Box(*um(5.62, 61.46, 5.81, 61.65)))

layout.write(out)
print(f"{out}: two sg13g2_inv_1 with Metal1 plates on A, one with a diode joined on Metal2")

import sys

import klayout.db as db

source, out, partition = sys.argv[1], sys.argv[2], sys.argv[3]

# A copy of the top's GDS in which the partition cell loses one standard cell.
layout = db.Layout()
layout.read(source)
cell = layout.cell(partition)
for instance in cell.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and "fill" not in name and "decap" not in name:
        print(f"{out}: {name} at {instance.trans} taken from {partition}")
        instance.delete()
        break
else:
    sys.exit(f"{partition} holds no standard cell")
layout.write(out)

import os
import re
import shutil
import sys

import klayout.db as db

source, out = sys.argv[1], sys.argv[2]

# A copy of the partition's build folder with three planted changes: the slow
# Liberty with one pin capacitance raised, the typical Liberty missing, and
# one Metal2 shape of the top cell moved by 1 um in x and y. The LEF only
# gets another version stamp, and the GDS is written again with a new
# header date, which the check must both let pass.
shutil.rmtree(out, ignore_errors=True)
os.makedirs(os.path.join(out, "views"))

for view in ["views/acq_part_fast.lib", "final.v"]:
    os.symlink(os.path.abspath(os.path.join(source, view)), os.path.join(out, view))

# LEF WITH ANOTHER STAMP
with open(os.path.join(source, "views/acq_part.lef")) as handle:
    lef = handle.read()
lef = re.sub(r"^# generated-by:.*$", "# generated-by: another build of the same views", lef, count=1, flags=re.M)
with open(os.path.join(out, "views/acq_part.lef"), "w") as handle:
    handle.write(lef)

# ONE LIBERTY VALUE
with open(os.path.join(source, "views/acq_part_slow.lib")) as handle:
    liberty = handle.read()
match = re.search(r"(pin\(\"(\w+)\"\) \{[^}]*?\bcapacitance : )([0-9.]+);", liberty)
if match is None:
    sys.exit("no pin capacitance in the slow Liberty")
value = float(match.group(3))
liberty = liberty[:match.start(3)] + f"{value * 1.1:.4f}" + liberty[match.end(3):]
with open(os.path.join(out, "views/acq_part_slow.lib"), "w") as handle:
    handle.write(liberty)
print(f"acq_part_slow.lib: capacitance of {match.group(2)} from {value} to {value * 1.1:.4f}")

# ONE SHAPE MOVED
layout = db.Layout()
layout.read(os.path.join(source, "final.gds"))
top = layout.top_cell()
metal2 = layout.find_layer(10, 0)
if metal2 is None:
    sys.exit("no Metal2 (10/0) in the partition's GDS")
shapes = top.shapes(metal2)
for shape in shapes.each():
    before = str(shape)
    shape.transform(db.Trans(db.Vector(1000, 1000)))
    print(f"final.gds: Metal2 shape {before} moved to {shape}")
    break
else:
    sys.exit("no Metal2 shape in the top cell")
layout.write(os.path.join(out, "final.gds"))

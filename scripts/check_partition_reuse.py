import argparse
import os
import sys
import tomllib

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="GDS of the changed top")
parser.add_argument("--partition-gds", required=True, help="the partition's own GDS")
parser.add_argument("--released-gds", required=True, help="GDS of the released top")
parser.add_argument("--config", required=True, help="sign-off configuration of the changed top")
parser.add_argument("--released-config", required=True)
parser.add_argument("--partition", default="acq_part")
args = parser.parse_args()

results = []


def result(key, ok, figure):
    results.append((key, "PASS" if ok else "FAIL", figure))


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# PARTITION BY XOR
# Every layer of the partition cell inside the top against the partition's
# own GDS, in hierarchical mode. The merge renames cells of the partition
# that the top already holds, so names are not compared.
changed = read_gds(args.gds)
partition = read_gds(args.partition_gds)
released = read_gds(args.released_gds)
inside = changed.cell(args.partition)
if inside is None:
    result("partition-gds", False, f"no cell {args.partition} in {args.gds}")
else:
    store = db.DeepShapeStore()
    store.threads = 4
    layers = sorted({(info.layer, info.datatype) for layout in (changed, partition)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    differing = []
    shapes = 0
    for layer, datatype in layers:
        regions = []
        for layout, cell in ((partition, partition.top_cell()), (changed, inside)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index), store))
        shapes += regions[0].count()
        xor = regions[0] ^ regions[1]
        if not xor.is_empty():
            differing.append(f"{layer}/{datatype} ({xor.count()} polygons)")
    result("partition-gds", not differing and shapes > 0,
           f"{len(layers)} layers of {args.partition_gds} against {args.partition} in {args.gds}, "
           f"{len(differing)} differ" + (f": {', '.join(differing[:4])}" if differing else ""))

# PARTITION PLACES
# Each copy of the partition sits where the released top has it.


def placements(layout):
    top = layout.top_cell()
    found = []
    for instance in top.each_inst():
        if instance.cell.name == args.partition:
            found.append(str(instance.trans))
    return sorted(found)


now = placements(changed)
before = placements(released)
result("partition-placement", now == before and len(now) > 0,
       f"{len(now)} copies, {len(before)} in {args.released_gds}, "
       f"{'the same' if now == before else 'moved or turned'}")

# VIEWS
# The changed top names exactly the partition files that the released top
# names, and each of them is there.


def partition_macro(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for macro in config.get("macro", []):
        if macro.get("name") == args.partition:
            return macro
    return None


macro = partition_macro(args.config)
released_macro = partition_macro(args.released_config)
files = []
if macro is not None:
    files = [macro.get("lef"), macro.get("gds")] + sorted(macro.get("lib", {}).values())
missing = [path for path in files if path is None or not os.path.isfile(path)]
same = macro is not None and macro == released_macro
result("partition-views", same and len(files) > 0 and not missing,
       f"{len(files)} files named, {'as' if same else 'unlike'} {args.released_config}"
       + (f"; missing {missing}" if missing else ""))

# VERDICT
pending = set()
if os.path.isfile("signoff/pending"):
    with open("signoff/pending") as handle:
        for line in handle:
            words = line.split()
            if words and ":" not in words[0]:
                pending.add(words[0])
failed = 0
for key, verdict, figure in results:
    key = f"eco-{key}"
    if verdict == "FAIL" and key in pending:
        verdict = "PENDING"
    elif verdict == "FAIL":
        failed += 1
    elif key in pending:
        verdict = "STALE"
        failed += 1
    print(f"{verdict:<8} {key:<32} {figure}")
print(f"partition reuse check: {failed} failed")
sys.exit(1 if failed else 0)

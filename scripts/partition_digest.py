import argparse
import hashlib
import multiprocessing
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["write", "check"])
parser.add_argument("partition", help="build folder of the partition, with final.gds, final.v and views/")
parser.add_argument("digest", help="digest file to write, or the released one to check against")
parser.add_argument("--source", default="", help="where the digested views come from, for the file's first line")
parser.add_argument("--prefix", default="row-reuse", help="key prefix of the verdict lines")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

TEXT_VIEWS = ["views/acq_part.lef", "views/acq_part_slow.lib", "views/acq_part_typ.lib", "views/acq_part_fast.lib",
              "final.v"]
GDS_VIEW = "final.gds"

# The layout tool stamps its version on the first line of the LEF and
# Liberty views; no view carries a date. Only that line is left out.
STAMP = re.compile(r"^\s*(#|//|/\*)\s*generated-by:")


# TEXT VIEWS
def text_digest(path):
    sha = hashlib.sha256()
    lines = 0
    with open(path, "rb") as handle:
        for line in handle:
            if STAMP.match(line.decode("utf-8", "replace")):
                continue
            sha.update(line)
            lines += 1
    return sha.hexdigest(), f"lines={lines}"


# GDS BY LAYER
# Each layer is flattened from the top cell and merged, so cell names,
# hierarchy, shape order and the header's dates do not count. Labels count
# with their text and place.
layout = None


def open_gds(path):
    global layout
    layout = db.Layout()
    layout.read(path)


def layer_digest(key):
    layer, datatype = key
    top = layout.top_cell()
    index = layout.find_layer(layer, datatype)
    region = db.Region(top.begin_shapes_rec(index))
    merged = region.merged()
    sha = hashlib.sha256()
    for polygon in sorted(str(polygon) for polygon in merged.each()):
        sha.update(polygon.encode() + b"\n")
    texts = db.Texts(top.begin_shapes_rec(index))
    labels = sorted(f"{text.string} {text.trans.disp.x} {text.trans.disp.y}" for text in texts.each())
    for label in labels:
        sha.update(b"label " + label.encode() + b"\n")
    return key, sha.hexdigest(), f"polygons={merged.count()} labels={len(labels)}"


def gds_digests(path):
    open_gds(path)
    top = layout.top_cell()
    header = f"{top.name} dbu={layout.dbu:g}"
    keys = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()})
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(layer_digest, keys)
    entries = {(GDS_VIEW, "top"): (hashlib.sha256(header.encode()).hexdigest(), header.replace(" ", "_"))}
    for (layer, datatype), digest, figure in results:
        entries[(GDS_VIEW, f"{layer}/{datatype}")] = (digest, figure)
    return entries


def digests(folder):
    entries = {}
    missing = []
    for view in TEXT_VIEWS:
        path = os.path.join(folder, view)
        if os.path.isfile(path):
            entries[(view, "text")] = text_digest(path)
        else:
            missing.append(view)
    path = os.path.join(folder, GDS_VIEW)
    if os.path.isfile(path):
        entries.update(gds_digests(path))
    else:
        missing.append(GDS_VIEW)
    return entries, missing


# WRITE
if args.action == "write":
    entries, missing = digests(args.partition)
    if missing:
        sys.exit(f"missing in {args.partition}: {' '.join(missing)}")
    with open(args.digest, "w") as handle:
        handle.write(f"# Written by python3 scripts/partition_digest.py write {args.partition} {args.digest}"
                     f"{' from ' + args.source if args.source else ''}. Do not edit.\n")
        for (view, item), (digest, figure) in sorted(entries.items()):
            handle.write(f"{view} {item} {digest} {figure}\n")
    print(f"{len(entries)} digests of {args.partition} in {args.digest}")
    sys.exit(0)

# CHECK
released = {}
with open(args.digest) as handle:
    for line in handle:
        words = line.split()
        if len(words) >= 3 and not line.startswith("#"):
            released[(words[0], words[1])] = words[2]
if not released:
    sys.exit(f"no digests in {args.digest}")

entries, missing = digests(args.partition)
results = []
for view in missing:
    results.append((os.path.basename(view), "FAIL", f"missing {os.path.join(args.partition, view)}"))
for key in sorted(set(released) | set(entries)):
    view, item = key
    if view in missing:
        continue
    name = os.path.basename(view) if item == "text" else f"{os.path.basename(view)}-{item}"
    if key not in entries:
        results.append((name, "FAIL", f"released {item} not found"))
    elif key not in released:
        results.append((name, "FAIL", f"{item} not in release 1.4 ({entries[key][1]})"))
    elif entries[key][0] != released[key]:
        results.append((name, "FAIL", f"differs ({entries[key][1]})"))
    else:
        results.append((name, "PASS", entries[key][1]))

# VERDICT
pending = set()
if os.path.isfile("signoff/pending"):
    with open("signoff/pending") as handle:
        for line in handle:
            words = line.split()
            if words and ":" not in words[0]:
                pending.add(words[0])
failed = 0
for name, verdict, figure in results:
    key = f"{args.prefix}-{name}"
    if verdict == "FAIL" and key in pending:
        verdict = "PENDING"
    elif verdict == "FAIL":
        failed += 1
    elif key in pending:
        verdict = "STALE"
        failed += 1
    print(f"{verdict:<8} {key:<36} {figure}")
print(f"partition reuse check: {len(results)} items, {failed} failed")
sys.exit(1 if failed else 0)

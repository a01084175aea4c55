import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--base-def", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--patch-report", required=True)
parser.add_argument("--touched", required=True, help="nets that the stage routed again")
parser.add_argument("--route-summary", required=True, help="violations left by the router")
parser.add_argument("--timing", required=True)
parser.add_argument("--masks", required=True, help="report of the GDS comparison")
parser.add_argument("--out", required=True)
args = parser.parse_args()

MAX_SPARES = 20
SLACK_WINDOW = 0.020             # ns either way of the base, per mode
UPPER_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}
BRIDGE_LENGTH = 20.0             # um on an upper layer that an antenna bridge may take

lines = []
failed = []


def result(key, ok, figure):
    lines.append(f"{'PASS' if ok else 'FAIL'} {key:<20} {figure}")
    if not ok:
        failed.append(key)


# LAYOUTS
# Cells and the routing text of each net, from a DEF
def read_def(path):
    cells = {}
    routes = {}
    units = 1000
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                cells[words[1].replace("\\", "")] = (words[2],) + (match.groups() if match else ("UNPLACED",))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    routes[current] = []
                elif current is not None:
                    routes[current].append(line.strip())
                    if line.rstrip().endswith(";"):
                        current = None
    return cells, routes, units


base_cells, base_routes, units = read_def(args.base_def)
cells, routes, _ = read_def(args.def_file)

# CELLS
added = sorted(set(cells) - set(base_cells))
removed = sorted(set(base_cells) - set(cells))
resized = sorted(name for name in set(cells) & set(base_cells) if cells[name][0] != base_cells[name][0])
moved = sorted(name for name in set(cells) & set(base_cells)
               if cells[name][0] == base_cells[name][0] and cells[name][1:] != base_cells[name][1:])
for key, names in (("cells_added", added), ("cells_removed", removed), ("cells_resized", resized),
                   ("cells_moved", moved)):
    result(key, not names, f"{len(names)}" + (f" ({' '.join(names[:5])})" if names else ""))


# WIRES
def wiring(texts):
    return [re.sub(r"^\s*\+?\s*", "", text) for text in texts if "ROUTED" in text or text.startswith("NEW")]


rerouted = sorted(name for name in set(routes) | set(base_routes)
                  if wiring(routes.get(name, [])) != wiring(base_routes.get(name, [])))
result("nets_rerouted", True, f"{len(rerouted)}")


def layer_lengths(texts):
    lengths = defaultdict(float)
    for text in wiring(texts):
        text = re.sub(r"^(\+\s*)?(ROUTED|NEW)\s+", "", text)
        match = re.match(r"(\w+)", text)
        if not match:
            continue
        layer = match.group(1)
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", text)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return lengths


with open(args.touched) as handle:
    touched = [name.strip().replace("\\", "") for name in handle if name.strip()]
upper = []
for name in touched:
    lengths = layer_lengths(routes.get(name, []))
    high = sum(length for layer, length in lengths.items() if layer in UPPER_LAYERS)
    if high > BRIDGE_LENGTH:
        upper.append(f"{name} {high:.1f} um")
missing = [name for name in touched if name not in routes]
result("touched_nets", not missing, f"{len(touched)} routed again by the stage"
       + (f", {len(missing)} not in the layout" if missing else ""))
result("upper_layers", not upper, f"{len(upper)} changed nets with more than {BRIDGE_LENGTH:.0f} um above Metal4"
       + (f": {', '.join(upper[:5])}" if upper else ""))

with open(args.route_summary) as handle:
    summary = dict(line.split() for line in handle if len(line.split()) == 2)
for key in ("router_violations", "antenna_violations"):
    count = int(summary.get(key, -1))
    result(key, count == 0, f"{count}" if count >= 0 else f"not in {args.route_summary}")

# SPARES
with open(args.patch_report) as handle:
    report = handle.read()
match = re.search(r"^spares_used (\d+)$", report, flags=re.M)
spares = int(match.group(1)) if match else -1
result("spares_used", 0 <= spares <= MAX_SPARES, f"{spares} of at most {MAX_SPARES}")

# TIMING
# A mode's worst slack may move by the window either way. Beyond it, the
# worst path must be a new one through the changed cells, and meet.
slack = {}
with open(args.timing) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 5:
            layout, mode, check, corner, value = words
            slack[(layout, mode, check)] = None if value == "none" else float(value)
modes = sorted({mode for layout, mode, check in slack}, key=lambda mode: ["func", "shift", "capture", "bist"].index(mode)
               if mode in ["func", "shift", "capture", "bist"] else 9)
table = ["mode      check  base_ns   eco_ns  change_ns  changed_paths_ns"]
timing_ok = bool(modes)
for mode in modes:
    for check in ("setup", "hold"):
        base = slack.get(("base", mode, check))
        eco = slack.get(("eco", mode, check))
        changed = slack.get(("eco", mode, f"{check}_changed"))
        if base is None or eco is None:
            timing_ok = False
            table.append(f"{mode:<9} {check:<6} missing")
            continue
        delta = eco - base
        ok = abs(delta) <= SLACK_WINDOW + 1e-9 or (changed is not None and abs(changed - eco) < 1e-9 and eco >= 0)
        timing_ok &= ok
        table.append(f"{mode:<9} {check:<6} {base:>7.3f} {eco:>8.3f} {delta:>+10.3f} "
                     f"{'-' if changed is None else f'{changed:.3f}':>17}" + ("" if ok else "  out of window"))
result("slack", timing_ok, f"every mode within {SLACK_WINDOW * 1000:.0f} ps of the base, or a new path that meets")

# MASKS
with open(args.masks) as handle:
    text = handle.read()
verdict = re.search(r"^(PASS|FAIL) gds-compare: (.*)$", text, flags=re.M)
masks = re.search(r"^masks changed: (.*)$", text, flags=re.M)
result("masks", bool(verdict) and verdict.group(1) == "PASS",
       (masks.group(1) if masks else "no comparison") + (f" ({verdict.group(2)})" if verdict else ""))

with open(args.out, "w") as handle:
    handle.write("\n".join(lines + [""] + table) + "\n")
print("\n".join(lines + [""] + table))
print(f"ECO summary: {'FAIL ' + ', '.join(failed) if failed else 'PASS'}")
sys.exit(1 if failed else 0)

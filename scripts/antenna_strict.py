import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--out", required=True, help="folder for the deck, log, report and summary")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--allowance", type=float, default=220.0,
                    help="metal ratio over the limit of 200 that may stand")
args = parser.parse_args()

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
KIT_DECK = os.path.join(DECKS, "antenna.drc")


def cannot(message):
    print(f"antenna: {message}", file=sys.stderr)
    sys.exit(2)


# STRICT DECK
# The kit's deck takes a net as protected when a diode or driver junction of
# more than 0.16 um2 joins it on any layer, so a partition's input that only
# reaches the top's driver on a higher metal passes at the kit's limit of
# 20,000. The copy drops that flag and counts each layer's ratio only where
# no such junction is joined by that layer. Every edit must match exactly
# once, so a changed kit deck stops the run.
EDITS = [
    ("diode flag", "put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("diode on each layer", "{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }"),
    ("ratio without a joined diode", "put('#{ratio_name}', area(#{var}) / area)",
     "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ("rule values from the kit", "script_dir = File.expand_path(File.dirname(__FILE__))",
     f"script_dir = '{DECKS}'"),
]

if not os.path.isfile(args.gds):
    cannot(f"no GDS at {args.gds}")
try:
    deck = open(KIT_DECK).read()
except OSError as error:
    cannot(f"cannot read the kit's deck: {error}")
for name, old, new in EDITS:
    found = deck.count(old)
    if found != 1:
        cannot(f"edit '{name}' matches {found} times in {KIT_DECK}")
    deck = deck.replace(old, new)

os.makedirs(args.out, exist_ok=True)
strict_deck = os.path.join(args.out, "antenna_strict.drc")
report = os.path.join(args.out, "antenna.lyrdb")
log = os.path.join(args.out, "antenna.log")
summary = os.path.join(args.out, "summary.txt")
with open(strict_deck, "w") as handle:
    handle.write(deck)
for stale in (report, summary):
    if os.path.exists(stale):
        os.remove(stale)

# Each cumulative rule names the property that holds its ratio.
ratio_of = {}
for kind, name, ratio in re.findall(r"\{ (met|via)_name: '(\w+)',\s*ratio: \"(\w+)\"", deck):
    for rule in ("Ant.b", "Ant.e") if kind == "met" else ("Ant.d", "Ant.f"):
        ratio_of[f"{rule}_{name}"] = ratio
if len(ratio_of) != 26:
    cannot(f"found the ratios of {len(ratio_of)} cumulative rules in the deck, not 26")

# RUN
command = ["klayout", "-b", "-r", strict_deck, "-rd", f"input={os.path.abspath(args.gds)}",
           "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
           "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
start = time.monotonic()
with open(log, "w") as handle:
    handle.write(" ".join(command) + "\n")
    handle.flush()
    status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
wall = time.monotonic() - start
if status != 0:
    cannot(f"KLayout exited with {status} after {wall:.0f} s, see {log}")

# REPORT
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    cannot(f"cannot read {report}: {error}")
if root.findtext("top-cell") != args.top:
    cannot(f"{report} is of cell {root.findtext('top-cell')}, not {args.top}")
rules = [category.findtext("name") for category in root.find("categories").findall("category")]
if "Ant.b_Metal1" not in rules:
    cannot(f"{report} has no rule Ant.b_Metal1")

markers = collections.Counter()
worst = {}
over = collections.Counter()
for item in root.find("items").findall("item"):
    rule = item.findtext("category").strip("'")
    markers[rule] += 1
    values = {}
    for value in item.find("values").findall("value"):
        found = re.match(r"\[#(\w+)\] float: (\S+)", value.text or "")
        if found:
            values[found.group(1)] = float(found.group(2))
    ratio = values.get(ratio_of.get(rule))
    if ratio is not None:
        worst[rule] = max(worst.get(rule, 0.0), ratio)
        if rule.startswith("Ant.b") and ratio > args.allowance:
            over[rule] += 1

# SUMMARY
lines = [f"strict antenna deck on {args.gds} ({args.top}), {args.threads} thread(s), {wall:.0f} s",
         f"{'rule':<16} {'markers':>8} {'worst ratio':>12} {'over ' + format(args.allowance, 'g'):>9}"]
for rule in rules:
    if markers[rule]:
        ratio = f"{worst[rule]:.1f}" if rule in worst else "-"
        lines.append(f"{rule:<16} {markers[rule]:>8} {ratio:>12} {over[rule] if rule.startswith('Ant.b') else '-':>9}")
total = sum(markers.values())
lines.append(f"{total} markers in {len([rule for rule in rules if markers[rule]])} rules, "
             f"{sum(over.values())} over a ratio of {args.allowance:g}")
with open(summary, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if total else 0)

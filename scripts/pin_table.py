#!/usr/bin/env python3
import argparse
import re
import sys
from fnmatch import fnmatchcase

# CLOCK AND BUDGET BY PORT
# From constraints/acq_top/*.sdc and signoff/acq_top.toml. The first entry whose
# pattern matches the port's base name, and whose bit range holds the bit, is
# taken. A budget counts from the mean clock arrival at the port registers.
TIMING = [
    ("clk", None, "clock, 8 ns", "clock, 8 ns"),
    ("ring_clk", None, "clock, 20 ns", "no clock"),
    ("tck", None, "clock, 100 ns", "clock, 100 ns"),
    ("rst_n", None, "asynchronous", "asynchronous"),
    ("ring_rst_n", None, "asynchronous", "asynchronous"),
    ("trst_n", None, "asynchronous", "asynchronous"),
    ("smp_*", None, "``clk``, 3.6 ns", "``clk_top``, 3.6 ns"),
    ("rpt_*", None, "``clk``, 4.0 ns", "``clk_top``, 4.0 ns"),
    ("ring_in_*", None, "``ring_clk``, 8.0 ns", "``clk_top``, 8.0 ns"),
    ("ring_out_*", None, "``ring_clk``, 8.0 ns", "``clk_top``, 8.0 ns"),
    ("tms", None, "``tck``, 40 ns", "``tck``, 40 ns"),
    ("tdi", None, "``tck``, 40 ns", "``tck``, 40 ns"),
    ("tdo", None, "``tck``, 40 ns", "``tck``, 40 ns"),
    ("scan_en", None, "``clk``, 3.2 ns", "``clk_top``, 16 ns"),
    ("scan_*", (0, 6), "``clk``, 3.2 ns", "``clk_part0``, 16 ns"),
    ("scan_*", (7, 13), "``clk``, 3.2 ns", "``clk_part1``, 16 ns"),
    ("scan_*", (14, 20), "``clk``, 3.2 ns", "``clk_part2``, 16 ns"),
    ("scan_*", (21, 27), "``clk``, 3.2 ns", "``clk_part3``, 16 ns"),
    ("scan_*", (28, 31), "``clk``, 3.2 ns", "``clk_top``, 16 ns"),
]

EDGES = ["west", "east", "south", "north"]
SUPPLY_USES = {"POWER", "GROUND"}


def timing_of(base, bit):
    for index, (pattern, bits, functional, scan) in enumerate(TIMING):
        if not fnmatchcase(base, pattern):
            continue
        if bits is not None and (bit is None or not bits[0] <= bit <= bits[1]):
            continue
        return index, functional, scan
    sys.exit(f"pin_table: no clock or budget for port {base}{'' if bit is None else f'[{bit}]'}")


# DEF READING
def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        sys.exit(f"pin_table: {path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    ports = []
    statements = re.split(r"^\s+- ", pins.group(2), flags=re.M)
    for statement in statements[1:]:
        header = re.match(r"(\S+) \+ NET ", statement)
        if not header:
            sys.exit(f"pin_table: cannot read the pin statement {statement.splitlines()[0]}")
        name = header.group(1).replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = re.findall(
            r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
            r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
            statement,
        )
        if not direction or not shapes:
            sys.exit(f"pin_table: pin {name} has no direction or no placed shape")
        for layer, *numbers, orientation in shapes:
            if orientation != "N":
                sys.exit(f"pin_table: pin {name} is placed {orientation}, only N is read")
            x1, y1, x2, y2, x, y = (int(value) / scale for value in numbers)
            ports.append({
                "name": name,
                "direction": direction.group(1),
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer,
                "box": (x + x1, y + y1, x + x2, y + y2),
            })
    if len(statements) - 1 != int(pins.group(1)):
        sys.exit(f"pin_table: PINS declares {pins.group(1)} pins and holds {len(statements) - 1}")

    keepouts = full_blockages(text, scale)
    return die, ports, keepouts


def full_blockages(text, scale):
    # Regions blocked for cells and on every routing layer that has tracks
    layers = set(re.findall(r"^TRACKS [XY] .* LAYER (\S+) ;", text, re.M))
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not section:
        return []
    blocked = {}
    for kind, rect in re.findall(r"- (LAYER \S+|PLACEMENT)\s.*?RECT (\( .*? \) \( .*? \))", section.group(1)):
        key = tuple(int(value) for value in re.findall(r"-?\d+", rect))
        blocked.setdefault(key, set()).add(kind.split()[-1])
    full = [box for box, kinds in blocked.items() if "PLACEMENT" in kinds and layers <= kinds]
    return [tuple(value / scale for value in box) for box in sorted(full)]


def edge_of(box, die):
    # Coordinates are sums of DEF units over the scale, so they are compared
    # to a thousandth of a database unit.
    x1, y1, x2, y2 = box
    touching = []
    if x1 <= die[0] + 1e-6:
        touching.append("west")
    if x2 >= die[2] - 1e-6:
        touching.append("east")
    if y1 <= die[1] + 1e-6:
        touching.append("south")
    if y2 >= die[3] - 1e-6:
        touching.append("north")
    if len(touching) != 1:
        return None
    return touching[0]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def micron(value):
    return f"{value:,.2f}"


# SIGNAL PINS
def signal_rows(ports, die):
    groups = {}
    for port in ports:
        if port["use"] in SUPPLY_USES:
            continue
        edge = edge_of(port["box"], die)
        if edge is None:
            sys.exit(f"pin_table: pin {port['name']} does not lie on exactly one die edge")
        bus = re.fullmatch(r"(.*)\[(\d+)\]", port["name"])
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (port["name"], None)
        entry, functional, scan = timing_of(base, bit)
        along = centre(port["box"])[1 if edge in ("west", "east") else 0]
        key = (base, entry, edge, port["layer"], port["direction"])
        group = groups.setdefault(key, {"bits": [], "along": [], "functional": functional, "scan": scan})
        group["bits"].append(bit)
        group["along"].append(along)

    rows = []
    for (base, _, edge, layer, direction), group in groups.items():
        along = sorted(group["along"])
        axis = "y" if edge in ("west", "east") else "x"
        location = f"{axis} {micron(along[0])}"
        if len(along) > 1:
            steps = {round(b - a, 3) for a, b in zip(along, along[1:])}
            location += f" to {micron(along[-1])}"
            if len(steps) == 1:
                location += f", pitch {micron(steps.pop())}"
        rows.append({
            "port": bus_name(base, group["bits"]),
            "direction": {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[direction],
            "edge": edge,
            "layer": layer,
            "location": location,
            "functional": group["functional"],
            "scan": group["scan"],
            "order": (EDGES.index(edge), along[0]),
        })
    return sorted(rows, key=lambda row: row["order"])


def bus_name(base, bits):
    if bits == [None]:
        return f"``{base}``"
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return ", ".join(f"``{base}[{bit_range}]``" for bit_range in reversed(ranges))


# SUPPLY TAPS
def supply_rows(ports, die):
    rows = []
    for port in ports:
        if port["use"] not in SUPPLY_USES:
            continue
        edge = edge_of(port["box"], die)
        if edge is None:
            sys.exit(f"pin_table: supply tap of {port['name']} does not lie on exactly one die edge")
        x1, y1, x2, y2 = port["box"]
        across, depth = (y2 - y1, x2 - x1) if edge in ("west", "east") else (x2 - x1, y2 - y1)
        x, y = centre(port["box"])
        rows.append({
            "rail": port["name"],
            "edge": edge,
            "layer": port["layer"],
            "centre": f"{micron(x)}, {micron(y)}",
            "width": micron(across),
            "depth": micron(depth),
            "order": (port["name"], EDGES.index(edge), y, x),
        })
    if not rows:
        sys.exit("pin_table: the DEF has no supply pins")
    return sorted(rows, key=lambda row: row["order"])


# OUTPUT
def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write_rst(def_path, die, ports, keepouts):
    lines = [
        f".. Generated by scripts/pin_table.py from {def_path}.",
        ".. Run make pin-table to write it again. make docs fails while it differs.",
        "",
        ".. outline",
        "",
    ]
    outline = [["Die", "0.00, 0.00", f"{micron(die[2] - die[0])} by {micron(die[3] - die[1])}"]]
    for x1, y1, x2, y2 in keepouts:
        outline.append(["Keep-out, every layer and no cells", f"{micron(x1)}, {micron(y1)}",
                        f"{micron(x2 - x1)} by {micron(y2 - y1)}"])
    lines += list_table("Outline (µm, from the die origin)", [40, 30, 30],
                        ["Region", "Lower left", "Size"], outline)

    lines += [".. signal pins", ""]
    rows = signal_rows(ports, die)
    lines += list_table("Signal pins (µm, from the die origin)", [20, 6, 8, 9, 27, 15, 15],
                        ["Port", "Dir", "Edge", "Layer", "Location", "Functional and BIST", "Shift and capture"],
                        [[row[key] for key in ("port", "direction", "edge", "layer", "location", "functional", "scan")]
                         for row in rows])
    shapes = sorted({(port["layer"], round(port["box"][2] - port["box"][0], 3), round(port["box"][3] - port["box"][1], 3))
                     for port in ports if port["use"] not in SUPPLY_USES})
    described = [f"{micron(width)} by {micron(height)} µm on {layer}" for layer, width, height in shapes]
    lines += [f"Every signal pin is a rectangle at the die edge, {' or '.join(described)} (width by height).", ""]

    lines += [".. supply taps", ""]
    lines += list_table("Supply taps (µm, from the die origin)", [12, 12, 14, 30, 16, 16],
                        ["Rail", "Edge", "Layer", "Centre (x, y)", "Width", "Depth"],
                        [[f"``{row['rail']}``", row["edge"], row["layer"], row["centre"], row["width"], row["depth"]]
                         for row in supply_rows(ports, die)])
    lines += [".. end", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()
    die, ports, keepouts = read_def(arguments.def_file)
    text = write_rst(arguments.def_file, die, ports, keepouts)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

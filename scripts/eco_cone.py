import argparse
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="netlist of the routed start")
parser.add_argument("--start-def", required=True, help="DEF of the routed start, for cell places")
parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--patch", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--bits", type=int, default=512)
args = parser.parse_args()

WIDTH = args.bits
MASK = (1 << WIDTH) - 1
SCAN_TWINS = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
              "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
PREFIX = "eco_"


# LIBRARIES
# Pin directions of every cell and macro, and the function of each output of
# the combinational cells. A cell with a flop, a latch or a clock gate is a
# cut point whose outputs are free variables.
class Cell:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.sequential = False


cells = {}
for path in args.lib:
    with open(path) as handle:
        text = handle.read()
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk[:chunk.index(")")].strip().strip('"')
        cell = cells.setdefault(name, Cell())
        if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", chunk) or "clock_gating_integrated_cell" in chunk:
            cell.sequential = True
        for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", chunk):
            pin = match.group(2)
            if pin in cell.directions:
                continue
            body = chunk[match.end():match.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
            if direction:
                cell.directions[pin] = direction.group(1)
            function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]+)\"", body)
            if function and direction and direction.group(1) == "output":
                cell.functions[pin] = function.group(1)


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile(str(MASK) if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


compiled = {}


# NETLISTS
class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in self.statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule", "wire", "assign"):
                if keyword == "assign":
                    raise SystemExit("assign statements are not handled: " + statement[:80])
                continue
            if keyword in ("input", "output", "inout"):
                self.declare(keyword, words[1])
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise SystemExit("cannot read: " + statement[:120])
            master, name, body = match.groups()
            self.instances[name.lstrip("\\")] = (master, self.connections(body))

    @staticmethod
    def statements(text):
        # Escaped names end at white space and may hold any other character.
        statement = []
        index = 0
        length = len(text)
        while index < length:
            char = text[index]
            if char == "\\":
                end = index
                while end < length and not text[end].isspace():
                    end += 1
                statement.append(text[index:end])
                index = end
                continue
            if char == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(char)
            index += 1

    def declare(self, kind, text):
        text = text.strip()
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
        names = (bus.group(3) if bus else text).replace(",", " ").split()
        for name in names:
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)

    @staticmethod
    def net_name(text):
        return text.strip().lstrip("\\").strip()

    def connections(self, body):
        found = {}
        for match in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:[^()]*?))\s*\)(?=\s*(,|$))", body, flags=re.S):
            pin, value = match.group(1), match.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [self.net_name(part) for part in re.split(r",(?![^\[]*\])", value[1:-1]) if part.strip()]
                for offset, part in enumerate(parts):
                    found[f"{pin}[{len(parts) - 1 - offset}]"] = part
            else:
                found[pin] = self.net_name(value)
        return found

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"no library cell {master} for {name}")
            for pin, net in pins.items():
                direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
                if direction is None:
                    raise SystemExit(f"no pin {pin} on {master}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("", port))


def is_constant(text):
    return re.fullmatch(r"\d*'[bh][01]", text) is not None


# SIGNATURES
# Random simulation from shared cut points: ports, the outputs of registers,
# latches and clock gates by instance name, and macro outputs. Equal
# signatures mark nets of equal function in the two netlists.
# Rare functions, such as a wide AND, read constant under even odds, so the
# patterns come in chunks of 64 with each variable biased towards 0 or 1.
# Two nets match only if their supports are equal too.
seed = random.Random(1)
variables = {}
CHUNK = 64
BIASES = [0, 0, 0, 0, 3, -3, 5, -5]


def biased_word(bias):
    word = seed.getrandbits(CHUNK)
    for _ in range(abs(bias)):
        other = seed.getrandbits(CHUNK)
        word = word & other if bias > 0 else word | other
    return word


def variable(key):
    if key not in variables:
        value = 0
        for index in range(WIDTH // CHUNK):
            value |= biased_word(BIASES[index % len(BIASES)]) << (index * CHUNK)
        variables[key] = value
    return variables[key]


def signatures(netlist):
    values = {}
    supports = {}

    def value(net):
        if net in values:
            return (values[net], supports[net])
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if is_constant(current):
                values[current] = MASK if current.endswith("1") else 0
                supports[current] = frozenset()
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = variable(("port", current))
                supports[current] = frozenset([("port", current)])
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.instances[name]
            cell = cells[master]
            if cell.sequential or not cell.functions:
                key = ("cut", name, pin)
                if cell.sequential and pin == "Q_N":
                    key = ("cut", name, "Q")
                    values[current] = ~variable(key) & MASK
                else:
                    values[current] = variable(key)
                supports[current] = frozenset([key])
                stack.pop()
                continue
            inputs = [pins[input_pin] for input_pin in pins if cell.directions.get(input_pin) == "input"]
            missing = [input_net for input_net in inputs if input_net not in values]
            if missing:
                stack.extend(missing)
                if len(stack) > 100000:
                    raise SystemExit("combinational loop near " + current)
                continue
            function = cell.functions[pin]
            if function not in compiled:
                compiled[function] = compile_function(function)
            environment = {input_pin: values[pins[input_pin]] for input_pin in pins
                           if cell.directions.get(input_pin) == "input"}
            values[current] = eval(compiled[function], {}, {"v": environment}) & MASK
            supports[current] = frozenset().union(*(supports[input_net] for input_net in inputs))
            stack.pop()
        return (values[net], supports[net])

    return value


start = Netlist(args.start)
start.index()
new = Netlist(args.new)
new.index()
start_value = signatures(start)
new_value = signatures(new)

# Places of the start's cells, for picking among nets of equal function
places = {}
with open(args.start_def) as handle:
    inside = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

by_signature = defaultdict(list)
for net in list(start.driver) + start.inputs:
    by_signature[start_value(net)].append(net)


# CHANGED REGISTERS
def is_register(netlist, name):
    master = netlist.instances[name][0]
    return cells[master].sequential and "D" in cells[master].directions


added_registers = []
changed_registers = []
for name, (master, pins) in sorted(new.instances.items()):
    if not is_register(new, name):
        continue
    if name not in start.instances:
        added_registers.append(name)
        continue
    old_pins = start.instances[name][1]
    # Supports may differ by redundant inputs, so only the values count here.
    if new_value(pins["D"])[0] != start_value(old_pins["D"])[0]:
        changed_registers.append(name)
removed_registers = [name for name in start.instances if is_register(start, name)
                     and start.instances[name][0] != "sg13g2_dllrq_1" and name not in new.instances]
for port in new.outputs:
    if port in start.loads and new_value(port)[0] != start_value(port)[0] and not port.startswith("scan_out"):
        print(f"output {port} changes function outside the registers", file=sys.stderr)
if removed_registers:
    raise SystemExit("registers of the start missing from the new netlist: " + " ".join(removed_registers[:8]))


# CONE COPY
# A net of the new cone is served by a start net of the same function where
# one exists, taking the one driven nearest to the register and not by a clock
# or delay cell, otherwise by a copy of its gate.
def driver_place(net):
    driver = start.driver.get(net)
    if driver is None:
        return None
    return places.get(driver[0])


def usable(net):
    driver = start.driver.get(net)
    if driver is None:
        return net in start.inputs
    master = start.instances[driver[0]][0]
    if master.startswith("sg13g2_dlygate") or driver[0].startswith("clkbuf") or net.startswith("clknet"):
        return False
    return True


FANOUT_LIMIT = 8
full = set()


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def copy_net(net, anchor):
    if net in mapped:
        return mapped[net]
    driver = new.driver.get(net)
    if driver is not None and driver[0] in added_registers:
        mapped[net] = PREFIX + "net_" + driver[0].split("$")[0].replace(".", "_").replace("[", "_").replace("]", "")
        new_nets.append(mapped[net])
        return mapped[net]
    candidates = [candidate for candidate in by_signature.get(new_value(net), [])
                  if usable(candidate) and candidate not in full]
    if candidates:
        def cost(candidate):
            place = driver_place(candidate)
            return (distance(place, anchor) if place and anchor else 0, len(start.loads.get(candidate, [])))
        mapped[net] = min(candidates, key=cost)
        return mapped[net]
    if driver is None:
        raise SystemExit(f"net {net} of the new cone has no driver and no match")
    name, pin = driver
    master, pins = new.instances[name]
    cell = cells[master]
    if cell.sequential:
        raise SystemExit(f"register {name} of the new cone has no match in the start")
    cell_name = PREFIX + name.replace("\\", "").replace("$", "_")
    output = PREFIX + "net" + net.replace("\\", "").replace("$", "_")
    mapped[net] = output
    new_nets.append(output)
    new_cells.append((cell_name, master))
    for input_pin, input_net in pins.items():
        if cell.directions.get(input_pin) == "input":
            connections.append((cell_name, input_pin, copy_net(input_net, anchor)))
    connections.append((cell_name, pin, output))
    return output


def anchor_of(name):
    if name in places:
        return places[name]
    # A new register sits among the start cells that drive its cone's inputs.
    points = []
    for net in new_inputs_of(name):
        for candidate in by_signature.get(new_value(net), [])[:1]:
            place = driver_place(candidate)
            if place and len(by_signature[new_value(net)]) == 1:
                points.append(place)
    if not points:
        return None
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


def new_inputs_of(name):
    seen = set()
    leaves = []
    stack = [new.instances[name][1]["D"]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if by_signature.get(new_value(net)):
            leaves.append(net)
            continue
        driver = new.driver.get(net)
        if driver is None or driver[0] in added_registers:
            continue
        master, pins = new.instances[driver[0]]
        stack.extend(pins[pin] for pin in pins if cells[master].directions.get(pin) == "input")
    return leaves


# A start net that would pass the fanout limit is taken off the candidates,
# and the cones are copied again.
while True:
    new_cells = []
    new_nets = []
    mapped = {}
    connections = []
    edits = []
    for name in added_registers:
        master, pins = new.instances[name]
        twin = SCAN_TWINS.get(master)
        if twin is None:
            raise SystemExit(f"no scan twin for {master} of {name}")
        new_cells.append((name, twin))
        output = copy_net(pins["Q"], None)
        connections.append((name, "Q", output))
    for name in added_registers + changed_registers:
        master, pins = new.instances[name]
        anchor = anchor_of(name)
        net = copy_net(pins["D"], anchor)
        if name in changed_registers:
            edits.append(("disconnect", name, "D"))
        connections.append((name, "D", net))
        if name in added_registers:
            # Clock and reset come from nets of the start tree with room, chosen
            # once the register is placed.
            for pin in ("CLK", "RESET_B"):
                choices = [candidate for candidate in by_signature.get(new_value(pins[pin]), [])]
                edits.append(("choose", name, pin, choices))

    added_loads = defaultdict(int)
    for cell_name, pin, net in connections:
        if net not in new_nets:
            added_loads[net] += 1
    over = {net for net, count in added_loads.items() if len(start.loads.get(net, [])) + count > FANOUT_LIMIT}
    if not over:
        break
    full |= over

# DEAD GATES
# The start cells whose outputs no longer reach a load once the changed
# registers take their new cones.
loads = defaultdict(set)
for net, items in start.loads.items():
    for item in items:
        loads[net].add(item)
for action in edits:
    if action[0] == "disconnect":
        name, pin = action[1], action[2]
        loads[start.instances[name][1][pin]].discard((name, pin))
for cell_name, pin, net in connections:
    loads[net].add((cell_name, pin))
removed = []
queue = [start.instances[name][1]["D"] for name in changed_registers]
while queue:
    net = queue.pop()
    if loads[net] or net in start.outputs:
        continue
    driver = start.driver.get(net)
    if driver is None:
        continue
    name = driver[0]
    master, pins = start.instances[name]
    if cells[master].sequential or master not in cells or not cells[master].functions or name in removed:
        continue
    outputs = [pins[pin] for pin in pins if cells[master].directions.get(pin) == "output"]
    if any(loads[output] for output in outputs):
        continue
    removed.append(name)
    for pin, input_net in pins.items():
        if cells[master].directions.get(pin) == "input":
            loads[input_net].discard((name, pin))
            queue.append(input_net)

# PATCH
with open(args.patch, "w") as handle:
    for name in removed:
        handle.write(f"remove {name}\n")
    for net in new_nets:
        handle.write(f"net {net}\n")
    for name, master in new_cells:
        handle.write(f"cell {name} {master}\n")
    for action in edits:
        if action[0] == "disconnect":
            handle.write(f"disconnect {action[1]} {action[2]}\n")
    for name, pin, net in connections:
        handle.write(f"connect {name} {pin} {net}\n")
    for action in edits:
        if action[0] == "choose":
            handle.write(f"choose {action[1]} {action[2]} {' '.join(action[3])}\n")

reused = sorted({net for cell_name, pin, net in connections if net not in new_nets})
with open(args.report, "w") as handle:
    handle.write(f"registers_added {len(added_registers)}\n")
    for name in added_registers:
        handle.write(f"register_added {name}\n")
    handle.write(f"registers_changed {len(changed_registers)}\n")
    for name in changed_registers:
        handle.write(f"register_changed {name}\n")
    handle.write(f"gates_added {len([cell for cell in new_cells if cell[0] not in added_registers])}\n")
    for name, master in new_cells:
        if name not in added_registers:
            handle.write(f"gate_added {name} {master}\n")
    handle.write(f"start_nets_reused {len(reused)}\n")
    for net in reused:
        handle.write(f"start_net_reused {net}\n")
    handle.write(f"gates_removed {len(removed)}\n")
    for name in removed:
        handle.write(f"gate_removed {name} {start.instances[name][0]}\n")
print(f"{len(added_registers)} registers added, {len(changed_registers)} changed, "
      f"{len(new_cells) - len(added_registers)} gates added, {len(removed)} gates removed, {len(reused)} start nets reused")

import argparse
import csv
import random
import re
import subprocess
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="netlist of the routed base")
parser.add_argument("--base-def", required=True, help="DEF of the routed base, for cell places")
parser.add_argument("--lef", action="append", default=[], help="cell LEF, for cell sizes")
parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--spares", required=True, help="spare map of the base")
parser.add_argument("--chains", required=True, help="scan chain record of the base")
parser.add_argument("--patch", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--chains-out", required=True, help="chain record with the used spare flops counted")
parser.add_argument("--spare-prefix", default="spare_")
parser.add_argument("--bits", type=int, default=2048)
args = parser.parse_args()

WIDTH = args.bits
MASK = (1 << WIDTH) - 1
FANOUT_LIMIT = 8                 # the kit's fanout limit, clocks included
CLOCK_REACH = 60.0               # um from a new clock sink to its leaf driver
REACH = 150.0                    # um for reset and scan enable nets
SPARE_FLOP = "sg13g2_sdfrbp_1"
LEAF_BUFFER = "sg13g2_buf_2"
PREFIX = "mo_"


def fail(text):
    sys.exit(f"mo_patch: {text}")


# LIBRARIES
# Pin directions and clock pins of every cell and macro, and the function of
# each output of the combinational cells. A cell with a flop, a latch or a
# clock gate is a cut point whose outputs are free variables.
class Cell:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.clocks = set()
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
        matches = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", chunk))
        for number, match in enumerate(matches):
            pin = match.group(2)
            if pin in cell.directions:
                continue
            end = matches[number + 1].start() if number + 1 < len(matches) else len(chunk)
            body = chunk[match.end():min(end, match.end() + 4000)]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
            if direction:
                cell.directions[pin] = direction.group(1)
            if re.search(r"\bclock\s*:\s*\"?true", body):
                cell.clocks.add(pin)
            function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]+)\"", body)
            if function and direction and direction.group(1) == "output":
                cell.functions[pin] = function.group(1)


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile(str(MASK) if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|").replace("^", "^")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(v\['\w+'\])'", r"~\1", expression)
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
                    fail("assign statements are not handled: " + statement[:80])
                continue
            if keyword in ("input", "output", "inout"):
                self.declare(keyword, words[1])
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                fail("cannot read: " + statement[:120])
            master, name, body = match.groups()
            self.instances[name.lstrip("\\")] = [master, self.connections(body)]
        self.index()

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

    def direction(self, master, pin):
        cell = cells.get(master)
        if cell is None:
            fail(f"no library cell {master}")
        direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
        if direction is None:
            fail(f"no pin {pin} on {master}")
        return direction

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("", port))


def is_constant(text):
    return re.fullmatch(r"\d*'[bh][01]", text) is not None


# SIGNATURES
# Random simulation from shared cut points: ports, the outputs of registers,
# latches, clock gates and macros by instance name. Equal values and equal
# supports mark nets of equal function in the two netlists. The patterns
# come in chunks of 64 with each variable biased towards 0 or 1, so that a
# wide AND does not read constant.
seed = random.Random(1)
variables = {}
solver_patterns = []             # assignments from the solver, in the first bits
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
        for bit, pattern in enumerate(solver_patterns):
            if key in pattern:
                value = value | (1 << bit) if pattern[key] else value & ~(1 << bit)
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
                    fail("combinational loop near " + current)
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


base = Netlist(args.base)
new = Netlist(args.new)


def is_spare(name):
    return name.startswith(args.spare_prefix)


# PLACES
# Cell centres of the base in um, from its DEF and the cells' sizes
sizes = {}
for path in args.lef:
    with open(path) as handle:
        macro = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
places = {}
def_units = 1000
with open(args.base_def) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if match:
                width, height = sizes.get(match.group(2), (0.0, 0.0))
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / def_units + width / 2,
                                                            int(match.group(4)) / def_units + height / 2)
if not places:
    fail(f"no placed cells in {args.base_def}")

# Nets of the base with wire above Metal4. A net that the stage joins is
# routed again whole, so among equal choices one without such wire keeps
# Metal5 and its vias out of the change.
UPPER = re.compile(r"\b(ROUTED|NEW)\s+(Metal5|TopMetal1|TopMetal2)\b")
upper_nets = set()
with open(args.base_def) as handle:
    inside = False
    current = None
    for line in handle:
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        words = line.split()
        if words[:1] == ["-"]:
            current = words[1].replace("\\", "")
        if current and UPPER.search(line):
            upper_nets.add(current)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# SPARES
spares = {}
groups = defaultdict(list)
with open(args.spares) as handle:
    for row in csv.DictReader(handle):
        name = row["instance"]
        if name not in base.instances:
            fail(f"spare {name} of the map is not in the base netlist")
        if base.instances[name][0] != row["master"]:
            fail(f"spare {name} is a {base.instances[name][0]} in the base, {row['master']} in the map")
        spares[name] = (row["master"], int(row["group"]))
        groups[int(row["group"])].append(name)
if not spares:
    fail(f"no spares in {args.spares}")
for name in spares:
    if name not in places:
        fail(f"spare {name} has no place in the base DEF")
    if spares[name][0].startswith("sg13g2_tie"):
        continue
    for pin, net in base.instances[name][1].items():
        if base.direction(base.instances[name][0], pin) == "output" and base.loads.get(net):
            fail(f"spare {name} drives {net} in the base")
spare_kinds = {master for master, _ in spares.values() if not master.startswith("sg13g2_tie")}
used = {}                        # spare name: what it stands for
free = {name for name, (master, _) in spares.items() if master in spare_kinds}


def group_cell(group, suffix):
    name = f"{args.spare_prefix}g{group:02d}_{suffix}"
    return name if name in spares else None


# PATCH
# Edits are made on the base netlist in memory and written out at the end as
# the difference against its first state: nets to create, pins to take off
# their nets, pins to put on nets.
original = {name: dict(pins) for name, (master, pins) in base.instances.items()}
created = []
notes = []


def new_net(name):
    name = name.replace("\\", "").replace(" ", "")
    # A net may not share a cell's name, which the netlist readers refuse.
    while name in base.driver or name in base.loads or name in created or name in base.instances:
        name = PREFIX + name
    created.append(name)
    return name


def release(inst, pin):
    pins = base.instances[inst][1]
    net = pins.pop(pin, None)
    if net is None:
        return
    if base.driver.get(net) == (inst, pin):
        del base.driver[net]
    elif (inst, pin) in base.loads.get(net, []):
        base.loads[net].remove((inst, pin))


def connect(inst, pin, net):
    release(inst, pin)
    base.instances[inst][1][pin] = net
    if base.direction(base.instances[inst][0], pin) == "output":
        base.driver[net] = (inst, pin)
    else:
        base.loads[net].append((inst, pin))


def release_inputs(spare):
    master, pins = base.instances[spare]
    for pin in list(pins):
        if base.direction(master, pin) == "input":
            release(spare, pin)


# REVISION CELLS
# Each revision bit comes from one cell of a tie pair. Where the patched
# netlist takes the bit from the other cell, the bit's net moves across.
revision_moves = []
for name in sorted(base.instances):
    if not re.search(r"revision.*u_tie_high$", name):
        continue
    partner = re.sub(r"u_tie_high$", "u_tie_low", name)
    if partner not in base.instances or name not in new.instances or partner not in new.instances:
        fail(f"revision pair {name} is incomplete in one of the netlists")

    def loaded_side(netlist):
        sides = []
        for inst, pin in ((name, "L_HI"), (partner, "L_LO")):
            net = netlist.instances[inst][1].get(pin)
            if net is not None and netlist.loads.get(net):
                sides.append((inst, pin, net))
        if len(sides) != 1:
            fail(f"revision pair {name} drives {len(sides)} loaded nets")
        return sides[0]

    old_inst, old_pin, net = loaded_side(base)
    new_inst, _, _ = loaded_side(new)
    if new_inst == old_inst:
        continue
    other_pin = "L_LO" if old_pin == "L_HI" else "L_HI"
    release(old_inst, old_pin)
    connect(new_inst, other_pin, net)
    revision_moves.append((net, old_inst, new_inst))
base.index()

base_value = signatures(base)
new_value = signatures(new)


# SOLVER
# A cone of either netlist written for the SMT solver, with the same cut
# points as the simulation. The solver finds the patterns under which a
# changed register's next state differs, which random patterns can miss, and
# proves each rewiring of a changed cone before it is taken.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*+^&|]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def both():
        terms = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        if peek() == "!":
            take()
            node = ("not", [unary()])
        elif peek() == "(":
            take()
            node = either()
            if take() != ")":
                fail(f"cannot read the function {text}")
        else:
            token = take()
            node = ("const", token == "1") if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = either()
    if position[0] != len(tokens):
        fail(f"cannot read the function {text}")
    return tree


def smt_of(tree, pins):
    kind = tree[0]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "pin":
        return pins[tree[1]]
    parts = " ".join(smt_of(item, pins) for item in tree[1])
    return f"({kind} {parts})"


class Smt:
    def __init__(self):
        self.lines = ["(set-logic QF_UF)"]
        self.keys = {}
        self.symbols = {}

    def variable(self, key):
        if key not in self.keys:
            self.keys[key] = f"v{len(self.keys)}"
            self.lines.append(f"(declare-const {self.keys[key]} Bool)")
        return self.keys[key]

    def net(self, netlist, tag, root, overrides):
        stack = [root]
        while stack:
            net = stack[-1]
            if (tag, net) in self.symbols:
                stack.pop()
                continue
            symbol = f"{tag}{len(self.symbols)}"
            if net in overrides:
                expression = overrides[net]
            elif is_constant(net):
                expression = "true" if net.endswith("1") else "false"
            elif netlist.driver.get(net) is None:
                expression = self.variable(("port", net))
            else:
                name, pin = netlist.driver[net]
                master, pins = netlist.instances[name]
                cell = cells[master]
                if cell.sequential or not cell.functions:
                    if cell.sequential and pin == "Q_N":
                        expression = f"(not {self.variable(('cut', name, 'Q'))})"
                    else:
                        expression = self.variable(("cut", name, pin))
                else:
                    inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                              if cell.directions.get(input_pin) == "input"}
                    missing = [input_net for input_net in inputs.values() if (tag, input_net) not in self.symbols]
                    if missing:
                        stack.extend(missing)
                        continue
                    tree = parse_function(cell.functions[pin])
                    expression = smt_of(tree, {input_pin: self.symbols[(tag, input_net)]
                                               for input_pin, input_net in inputs.items()})
            self.lines.append(f"(define-fun {symbol} () Bool {expression})")
            self.symbols[(tag, net)] = symbol
            stack.pop()
        return self.symbols[(tag, root)]

    def models(self, condition, count):
        script = self.lines + [f"(assert {condition})"]
        found = []
        names = {symbol: key for key, symbol in self.keys.items()}
        process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                   text=True)
        process.stdin.write("\n".join(script) + "\n")
        for _ in range(count):
            process.stdin.write("(check-sat)\n")
            process.stdin.flush()
            answer = process.stdout.readline().strip()
            if answer == "unsat":
                break
            if answer != "sat":
                process.kill()
                fail(f"the solver answered {answer}")
            process.stdin.write(f"(get-value ({' '.join(names)}))\n")
            process.stdin.flush()
            text = ""
            while text.count("(") == 0 or text.count("(") != text.count(")"):
                line = process.stdout.readline()
                if not line:
                    fail("the solver stopped")
                text += line
            pattern = {names[symbol]: value == "true" for symbol, value in re.findall(r"\((v\d+) (true|false)\)", text)}
            found.append(pattern)
            blocking = " ".join(f"(not {symbol})" if pattern[names[symbol]] else symbol for symbol in names)
            process.stdin.write(f"(assert (or {blocking}))\n")
        process.stdin.close()
        process.wait(timeout=600)
        return found


by_signature = defaultdict(list)


def reset_signatures():
    global base_value, new_value
    variables.clear()
    base_value = signatures(base)
    new_value = signatures(new)
    by_signature.clear()
    for net in list(base.driver) + base.inputs:
        by_signature[base_value(net)].append(net)


# CHANGED REGISTERS
def is_register(netlist, name):
    master = netlist.instances[name][0]
    return cells[master].sequential and "D" in cells[master].directions


# A register whose next state reads an added register has changed, even
# where the random patterns never reach the term that reads it (a read of one
# address among 256 is such a term).
added_registers = sorted(name for name in new.instances if is_register(new, name) and name not in base.instances)
added_keys = {("cut", name, "Q") for name in added_registers}
changed_registers = []
for name, (master, pins) in sorted(new.instances.items()):
    if not is_register(new, name) or name in added_registers:
        continue
    value, support = new_value(pins["D"])
    if value != base_value(base.instances[name][1]["D"])[0] or support & added_keys:
        changed_registers.append(name)
missing = [name for name in base.instances if is_register(base, name) and not is_spare(name)
           and base.instances[name][0] != "sg13g2_dllrq_1" and name not in new.instances]
if missing:
    fail("registers of the base missing from the patched netlist: " + " ".join(missing[:8]))
for port in new.outputs:
    if port in base.loads and not port.startswith("scan_out") and new_value(port)[0] != base_value(port)[0]:
        print(f"output {port} changes function outside the registers", file=sys.stderr)

for name in changed_registers:
    smt = Smt()
    differs = f"(xor {smt.net(new, 'n', new.instances[name][1]['D'], {})} " \
              f"{smt.net(base, 'b', base.instances[name][1]['D'], {})})"
    solver_patterns += smt.models(differs, 48)
solver_patterns = solver_patterns[:WIDTH // 2]
reset_signatures()


# CONE COPY
# A net of the patched cone is served by a base net of equal function where
# one exists, the one driven nearest to the cone's register, otherwise by a
# spare of its gate's kind. Buffers of the patched netlist are passed through.
def driver_place(net):
    driver = base.driver.get(net)
    return places.get(driver[0]) if driver else None


# The clock network: every net from a clock pin back through buffers,
# inverters and clock gates
clock_network = set()
for name, (master, pins) in base.instances.items():
    for pin in cells[master].clocks:
        net = pins.get(pin)
        while net is not None and net not in clock_network:
            clock_network.add(net)
            driver = base.driver.get(net)
            if driver is None:
                break
            driver_master, driver_pins = base.instances[driver[0]]
            if re.match(r"sg13g2_(buf|inv|dlygate)", driver_master):
                net = driver_pins.get("A")
            elif driver_master.startswith("sg13g2_slgcp"):
                net = driver_pins.get("CLK")
            else:
                net = None


def reusable(net):
    driver = base.driver.get(net)
    if driver is None:
        return net in base.inputs and net not in clock_network
    name = driver[0]
    master = base.instances[name][0]
    if is_spare(name) or master.startswith(("sg13g2_dlygate", "sg13g2_tie")) or net in clock_network:
        return False
    return len(base.loads.get(net, [])) < FANOUT_LIMIT


mapped = {}
new_cells = []                   # (key, kind, {pin: patched net})
cell_of_net = {}


def copy_net(net, anchor):
    if net in mapped:
        return mapped[net]
    if is_constant(net):
        mapped[net] = ("constant", 1 if net.endswith("1") else 0)
        return mapped[net]
    driver = new.driver.get(net)
    if driver is not None and driver[0] in added_registers:
        mapped[net] = ("register", driver[0], driver[1])
        return mapped[net]
    candidates = [candidate for candidate in by_signature.get(new_value(net), []) if reusable(candidate)]
    if candidates:
        def cost(candidate):
            place = driver_place(candidate)
            return (candidate in upper_nets, distance(place, anchor) if place and anchor else 0.0,
                    len(base.loads.get(candidate, [])))
        mapped[net] = ("base", min(candidates, key=cost))
        return mapped[net]
    if driver is None:
        fail(f"net {net} of the patched cone has no driver and no match")
    name, pin = driver
    master, pins = new.instances[name]
    cell = cells[master]
    if cell.sequential:
        fail(f"register {name} of the patched cone has no match in the base")
    if master.startswith("sg13g2_buf_") and len(pins) == 2:
        mapped[net] = copy_net(pins["A"], anchor)
        return mapped[net]
    if master not in spare_kinds:
        fail(f"{name} of the patched cone is a {master}, which no spare group holds")
    key = ("gate", name)
    mapped[net] = ("cell", key, pin)
    connections = {}
    for input_pin, input_net in pins.items():
        if cell.directions.get(input_pin) == "input":
            connections[input_pin] = copy_net(input_net, anchor)
    new_cells.append((key, master, connections))
    cell_of_net[net] = key
    return mapped[net]


for name in added_registers:
    master, pins = new.instances[name]
    if not {"D", "CLK", "Q"} <= set(pins) or set(pins) - {"D", "CLK", "RESET_B", "Q", "Q_N"}:
        fail(f"added register {name} ({master}) has pins that a spare flop cannot take: {sorted(pins)}")
    connections = {"D": copy_net(pins["D"], None)}
    new_cells.append((("register", name), SPARE_FLOP, connections))


# RECTIFICATION
# A changed register whose new next state reads one added register is mended
# inside its old cone where that costs fewer spares than a copy: at a net X
# that feeds this register alone, X is replaced by n ? T : X, by X | (n & T) or
# by X | n, where n is the added register and T a base net. The solver proves
# the result before it is taken, and a counterexample joins the patterns.
def cone_value(netlist, root, overrides):
    values = dict(overrides)
    stack = [root]
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        driver = netlist.driver.get(net)
        if is_constant(net) or driver is None:
            values[net] = (new_value if netlist is new else base_value)(net)[0]
            stack.pop()
            continue
        name, pin = driver
        master, pins = netlist.instances[name]
        cell = cells[master]
        if cell.sequential or not cell.functions:
            values[net] = (new_value if netlist is new else base_value)(net)[0]
            stack.pop()
            continue
        inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                  if cell.directions.get(input_pin) == "input"}
        missing = [input_net for input_net in inputs.values() if input_net not in values]
        if missing:
            stack.extend(missing)
            continue
        function = cell.functions[pin]
        if function not in compiled:
            compiled[function] = compile_function(function)
        environment = {input_pin: values[input_net] for input_pin, input_net in inputs.items()}
        values[net] = eval(compiled[function], {}, {"v": environment}) & MASK
        stack.pop()
    return values[root]


def exclusive_cone(register):
    # Nets whose every load lies in the register's own cone
    root = base.instances[register][1]["D"]
    cone = []
    stack = [root]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        cone.append(net)
        driver = base.driver.get(net)
        if driver is None:
            continue
        master, pins = base.instances[driver[0]]
        if cells[master].sequential or not cells[master].functions:
            continue
        stack.extend(pins[pin] for pin in pins if cells[master].directions.get(pin) == "input")
    exclusive = {root}
    grew = True
    while grew:
        grew = False
        for net in cone:
            if net in exclusive or not base.driver.get(net) or net in base.outputs:
                continue
            loads = base.loads.get(net, [])
            if loads and all(inst and base.instances[inst][0] in cells and cells[base.instances[inst][0]].functions
                             and not cells[base.instances[inst][0]].sequential
                             and any(base.instances[inst][1].get(out) in exclusive
                                     for out in cells[base.instances[inst][0]].functions)
                             for inst, pin in loads):
                exclusive.add(net)
                grew = True
    return [net for net in cone if net in exclusive]


def rectify(register):
    global solver_patterns
    new_root = new.instances[register][1]["D"]
    support = new_value(new_root)[1]
    keys = support & added_keys
    if len(keys) != 1:
        return None
    added = next(iter(keys))[1]
    for attempt in range(6):
        old_root = base.instances[register][1]["D"]
        wanted = new_value(new_root)[0]
        select = variable(("cut", added, "Q"))
        terms = [net for net in by_signature_nets if base_value(net)[1] <= support and reusable(net)]
        found = []
        exclusive = exclusive_cone(register)
        for net in exclusive:
            low = cone_value(base, old_root, {net: 0})
            high = cone_value(base, old_root, {net: MASK})
            care = low ^ high
            if (low ^ wanted) & ~care & MASK:
                continue
            required = ~(high ^ wanted) & care & MASK
            old = base_value(net)[0]
            place = driver_place(net)
            if required & care == select & care:
                found.append((0, 0.0, net, "select", None))
            if (required ^ old) & care & ~select & MASK == 0:
                for term in terms:
                    if term not in exclusive and (base_value(term)[0] ^ required) & care & select == 0:
                        far = distance(driver_place(term) or place, place) if place else 0.0
                        found.append((1, far, net, "mux", term))
            if ~required & care & old & MASK == 0 and required & care & ~old & ~select == 0:
                mask = care & ~old & select
                if mask and (required & mask) == mask:
                    found.append((2, 0.0, net, "or", None))
                if mask:
                    for term in terms:
                        if term not in exclusive and (base_value(term)[0] ^ required) & mask == 0:
                            far = distance(driver_place(term) or place, place) if place else 0.0
                            found.append((2, far, net, "and_or", term))
        if not found:
            return None

        # PROOF
        # The cheapest few are proved in turn. The counterexamples of those
        # that fail join the patterns for the next round.
        counterexamples = []
        ordered = sorted(found, key=lambda item: (item[0], item[2] in upper_nets or item[4] in upper_nets,
                                                 item[1], item[2], item[3]))
        for cost, far, net, form, term in ordered[:8]:
            smt = Smt()
            point = smt.net(base, "b", net, {})
            chosen = smt.variable(("cut", added, "Q"))
            extra = smt.net(base, "b", term, {}) if term else None
            replacement = {"select": chosen, "mux": f"(ite {chosen} {extra} {point})",
                           "or": f"(or {point} {chosen})", "and_or": f"(or {point} (and {chosen} {extra}))"}[form]
            mended = smt.net(base, "r", old_root, {net: replacement})
            patterns = smt.models(f"(xor {smt.net(new, 'n', new_root, {})} {mended})", 4)
            if not patterns:
                return (net, form, term, added)
            counterexamples += patterns
        solver_patterns = (counterexamples + solver_patterns)[:WIDTH // 2]
        reset_signatures()
    return None


replacements = []
copied_registers = []
by_signature_nets = [net for net in list(base.driver) + base.inputs]
for name in changed_registers:
    plan = rectify(name)
    if plan is None:
        copy_net(new.instances[name][1]["D"], places.get(name))
        copied_registers.append(name)
        continue
    net, form, term, added = plan
    select = ("register", added, "Q")
    if form == "select":
        replacements.append((net, select))
    elif form == "mux":
        key = ("mended", name, "mux")
        new_cells.append((key, "sg13g2_mux2_1", {"A0": ("base", net), "A1": ("base", term), "S": select}))
        replacements.append((net, ("cell", key, "X")))
    else:
        first = ("mended", name, "a21oi" if form == "and_or" else "nor2")
        if form == "and_or":
            new_cells.append((first, "sg13g2_a21oi_1", {"A1": select, "A2": ("base", term), "B1": ("base", net)}))
        else:
            new_cells.append((first, "sg13g2_nor2_1", {"A": ("base", net), "B": select}))
        second = ("mended", name, "inv")
        new_cells.append((second, "sg13g2_inv_2", {"A": ("cell", first, "Y")}))
        replacements.append((net, ("cell", second, "Y")))
    notes.append(f"{name} mended at {net} by {form}" + (f" with {term}" if term else ""))


# CLOCK SOURCES
# A clock is known by its source: the port or cell at the root and every clock
# gate on the way with the function of its enable. The enable is compared by
# its values alone, because synthesis may keep an input in one netlist's cone
# that the function does not depend on (the top's root gate reads frame[1] in
# one and not in the other).
def clock_key(netlist, value, net, depth=0):
    if depth > 64:
        fail(f"clock path through {net} does not end")
    driver = netlist.driver.get(net)
    if driver is None:
        return ("port", net)
    name, pin = driver
    master, pins = netlist.instances[name]
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return clock_key(netlist, value, pins["A"], depth + 1)
    if master.startswith("sg13g2_inv_"):
        return ("inverted", clock_key(netlist, value, pins["A"], depth + 1))
    if master.startswith("sg13g2_slgcp"):
        return ("gate", clock_key(netlist, value, pins["CLK"], depth + 1), value(pins["GATE"])[0])
    return ("cell", name, pin)


def sinks(net):
    return len(base.loads.get(net, []))


def is_clock_leaf(net):
    loads = base.loads.get(net, [])
    return bool(loads) and all(inst and pin in cells[base.instances[inst][0]].clocks for inst, pin in loads)


def drives_clock_buffers(net):
    return any(inst and re.match(r"sg13g2_(buf|inv)_", base.instances[inst][0]) for inst, _ in base.loads.get(net, []))


base_clock_nets = defaultdict(list)
for net in clock_network:
    if base.driver.get(net):
        base_clock_nets[clock_key(base, base_value, net)].append(net)


# ASSIGNMENT TO SPARES
# Flops first, then gates, each to the free spare of its kind nearest to the
# pins that it joins. Two more rounds move each to the nearest free spare
# once all others have places. A flop first looks among the spares whose
# clock pin can join a leaf of its clock with room, then among those within
# reach of any driver of its clock, to keep its clock wire short.
assigned = {}


def register_clock(name):
    key = clock_key(new, new_value, new.instances[name][1]["CLK"])
    if key not in base_clock_nets and key[0] == "gate":
        key = key[1]
    return base_clock_nets.get(key, [])


def near_clock(key, choices):
    if key[0] != "register":
        return choices
    nets = register_clock(key[1])
    leaves = [driver_place(net) for net in nets if is_clock_leaf(net) and sinks(net) < FANOUT_LIMIT]
    drivers = [driver_place(net) for net in nets]
    for places_near, reach in ((leaves, CLOCK_REACH), (drivers, REACH)):
        near = [name for name in choices if any(place and distance(places[name], place) <= reach for place in places_near)]
        if near:
            return near
    return choices


def point_of(target):
    kind = target[0]
    if kind == "base":
        net = target[1]
        points = [driver_place(net)] + [places.get(inst) for inst, _ in base.loads.get(net, [])[:FANOUT_LIMIT]]
        return centre(points)
    if kind == "cell":
        return places.get(assigned.get(target[1]))
    if kind == "register":
        return places.get(assigned.get(("register", target[1])))
    return None


def loads_in_patch(key):
    points = []
    for other_key, _, connections in new_cells:
        for target in connections.values():
            if target[0] in ("cell", "register") and (target[1] if target[0] == "cell" else ("register", target[1])) == key:
                points.append(places.get(assigned.get(other_key)))
    if key[0] == "register":
        for load_name, load_pin in new.loads.get(new.instances[key[1]][1]["Q"], []):
            if load_name in base.instances and load_name not in added_registers:
                points.append(places.get(load_name))
    elif key[0] == "mended":
        for net, target in replacements:
            if target[0] == "cell" and target[1] == key:
                points += [places.get(inst) for inst, _ in base.loads.get(net, []) if inst]
    else:
        net = [net for net, owner in cell_of_net.items() if owner == key][0]
        for load_name, load_pin in new.loads.get(net, []):
            if load_name in changed_registers:
                points.append(places.get(load_name))
    return points


def anchor(key, connections):
    points = [point_of(target) for target in connections.values()] + loads_in_patch(key)
    return centre(points)


order = [item for item in new_cells if item[1] == SPARE_FLOP] + [item for item in new_cells if item[1] != SPARE_FLOP]
for round_number in range(3):
    for key, master, connections in order:
        here = anchor(key, connections)
        if key in assigned:
            free.add(assigned.pop(key))
        choices = [name for name in free if spares[name][0] == master]
        if not choices:
            fail(f"no free spare {master} left")
        best = min(near_clock(key, choices), key=lambda name: (distance(places[name], here) if here else 0.0, name))
        assigned[key] = best
        free.discard(best)


def net_of(target, group):
    kind = target[0]
    if kind == "base":
        return target[1]
    if kind in ("cell", "register"):
        key = target[1] if kind == "cell" else ("register", target[1])
        return output_nets[(assigned[key], target[2])]
    return constant_net(target[1], group)


# OUTPUT NETS
# Named after the patched netlist's net, so that the layout reads like the RTL
output_nets = {}
for net, target in list(mapped.items()):
    if target[0] == "cell":
        spare = assigned[target[1]]
        output_nets[(spare, target[2])] = new_net(PREFIX + net)
for key, master, connections in new_cells:
    if key[0] == "mended":
        pin = "X" if master == "sg13g2_mux2_1" else "Y"
        output_nets[(assigned[key], pin)] = new_net(PREFIX + re.sub(r"\W+", "_", f"{key[1]}_{key[2]}").strip("_"))
for name in added_registers:
    spare = assigned[("register", name)]
    for pin in ("Q", "Q_N"):
        net = new.instances[name][1].get(pin)
        if net is not None and (new.loads.get(net) or pin == "Q"):
            output_nets[(spare, pin)] = new_net(net)


# Constants come from the group's own tie cells: a low from its tie net with
# the fewest inputs left, a high from its tiehi, whose output is otherwise open.
def constant_net(level, group):
    if level == 1:
        tie = group_cell(group, "tiehi")
        if tie is None:
            fail(f"spare group {group} has no tiehi")
        net = base.instances[tie][1].get("L_HI")
        if net is None:
            net = new_net(tie)
            connect(tie, "L_HI", net)
        return net
    ties = [name for name in groups[group] if spares[name][0] == "sg13g2_tielo"]
    nets = [base.instances[name][1]["L_LO"] for name in ties if "L_LO" in base.instances[name][1]]
    nets = [net for net in nets if len(base.loads.get(net, [])) < FANOUT_LIMIT]
    if not nets:
        fail(f"spare group {group} has no tie net with room")
    return min(nets, key=lambda net: len(base.loads[net]))


# Every input of a used spare leaves its tie net first, so that a tie net
# with room can serve a constant.
for key, spare in assigned.items():
    release_inputs(spare)

# CONNECTIONS OF THE GATES AND THE REGISTERS' DATA
for net, target in replacements:
    for inst, pin in list(base.loads.get(net, [])):
        if inst:
            connect(inst, pin, net_of(target, None))
for key, master, connections in new_cells:
    spare = assigned[key]
    group = spares[spare][1]
    if key[0] == "register":
        used[spare] = key[1]
    elif key[0] == "mended":
        used[spare] = f"{key[2]} mending {key[1]}"
    else:
        used[spare] = f"{key[1]} ({master})"
    for (owner, pin), net in output_nets.items():
        if owner == spare:
            connect(spare, pin, net)
    for pin, target in connections.items():
        connect(spare, pin, net_of(target, group))
for name in copied_registers:
    target = mapped[new.instances[name][1]["D"]]
    group = None
    if target[0] == "constant":
        fail(f"changed register {name} takes a constant")
    connect(name, "D", net_of(target, group))


# CLOCK, RESET AND SCAN ENABLE
# Where the base has no net of a patched register's clock, its last gate is
# taken off and its enable goes into a spare multiplexer in front of D.
hookups = []
leaf_buffers = []


def nearest(nets, here, reach, room=FANOUT_LIMIT - 1):
    best = None
    for net in nets:
        if sinks(net) > room:
            continue
        place = driver_place(net)
        if place is None:
            continue
        far = distance(place, here)
        if far <= reach and (best is None or (net in upper_nets, far) < (best[1] in upper_nets, best[0])):
            best = (far, net)
    return best


def new_leaf(spare, pin, branches, here, what):
    buffers = [name for name in free if spares[name][0] == LEAF_BUFFER]
    if not buffers:
        fail(f"no free {LEAF_BUFFER} for a new {what} leaf of {spare}")
    buffer = min(buffers, key=lambda name: (distance(places[name], here), name))
    best = nearest(branches, places[buffer], float("inf"))
    if best is None:
        fail(f"no {what} net with room for a new leaf of {spare}")
    free.discard(buffer)
    used[buffer] = f"{what} leaf of {spare}"
    release_inputs(buffer)
    leaf = new_net(f"{PREFIX}{what}_leaf_{spare}")
    connect(buffer, "X", leaf)
    connect(buffer, "A", best[1])
    connect(spare, pin, leaf)
    leaf_buffers.append(f"{buffer} {what} {best[1]} {best[0]:.1f} {spare}")
    hookups.append(f"{spare} {pin} {leaf} {buffer} 1 {distance(places[buffer], here):.1f}")


def hook(spare, pin, best):
    far, net = best
    connect(spare, pin, net)
    driver = base.driver[net][0]
    hookups.append(f"{spare} {pin} {net} {driver} {sinks(net)} {far:.1f}")


enable_nets = sorted({pins["SCE"] for name, (master, pins) in base.instances.items()
                      if master.startswith("sg13g2_sdf") and not is_spare(name) and "SCE" in pins})
if not enable_nets:
    fail("no scan enable nets in the base")
enable_value = base_value(enable_nets[0])
if any(base_value(net) != enable_value for net in enable_nets):
    fail("the scan flops of the base have scan enables of different function")
enable_candidates = [net for net in by_signature[enable_value] if reusable(net) or net in enable_nets]

for name in added_registers:
    spare = assigned[("register", name)]
    group = spares[spare][1]
    here = places[spare]
    pins = new.instances[name][1]

    # CLOCK
    key = clock_key(new, new_value, pins["CLK"])
    if key not in base_clock_nets and key[0] == "gate":
        gate = new.driver[pins["CLK"]]
        while not new.instances[gate[0]][0].startswith("sg13g2_slgcp"):
            gate = new.driver[new.instances[gate[0]][1]["A"]]
        enable = new.instances[gate[0]][1]["GATE"]
        mux = [spare_name for spare_name in free if spares[spare_name][0] == "sg13g2_mux2_1"]
        if not mux:
            fail(f"no free sg13g2_mux2_1 to take the gate off {name}")
        choice = min(mux, key=lambda spare_name: distance(places[spare_name], here))
        free.discard(choice)
        used[choice] = f"enable of {name} ({new.instances[gate[0]][0]} {gate[0]} taken off)"
        release_inputs(choice)
        data = base.instances[spare][1]["D"]
        release(spare, "D")
        selected = new_net(f"{PREFIX}{name}_enabled")
        connect(choice, "X", selected)
        connect(choice, "A0", output_nets[(spare, "Q")])
        connect(choice, "A1", data)
        enable_target = copy_net(enable, here)
        if enable_target[0] != "base":
            fail(f"the enable of {name} has no net in the base")
        connect(choice, "S", enable_target[1])
        connect(spare, "D", selected)
        notes.append(f"gate {gate[0]} of {name} has no twin in the base: its enable drives {choice}")
        key = key[1]
    if key not in base_clock_nets:
        fail(f"no clock net of the base has the source of {name}'s clock")
    leaves = [net for net in base_clock_nets[key] if is_clock_leaf(net)]
    best = nearest(leaves, here, CLOCK_REACH)
    if best:
        hook(spare, "CLK", best)
    else:
        # A branch that drives leaf buffers keeps the new leaf at the depth of
        # the others. A leaf serves only where the clock has no branch, and a
        # clock gate's output only where no buffer drives one, since the gate
        # is too weak for another wire.
        branches = [net for net in base_clock_nets[key] if drives_clock_buffers(net)]
        buffered = [net for net in branches if not base.instances[base.driver[net][0]][0].startswith("sg13g2_slgcp")]
        new_leaf(spare, "CLK", buffered or branches or leaves, here, "clock")

    # RESET
    reset = pins.get("RESET_B")
    reset_value = new_value(reset) if reset else (MASK, frozenset())
    if reset_value[0] == MASK:
        hook(spare, "RESET_B", (0.0, constant_net(1, group)))
    elif reset_value[0] == 0:
        fail(f"{name} is held in reset")
    else:
        candidates = [net for net in by_signature.get(reset_value, []) if base.driver.get(net)
                      and not is_spare(base.driver[net][0])]
        best = nearest(candidates, here, REACH)
        if best:
            hook(spare, "RESET_B", best)
        else:
            new_leaf(spare, "RESET_B", candidates, here, "reset")

    # SCAN ENABLE
    best = nearest(enable_candidates, here, REACH)
    if best:
        hook(spare, "SCE", best)
    else:
        new_leaf(spare, "SCE", enable_candidates, here, "scan_enable")


# SCAN CHAINS
# Each chain is traced from its scan input. A link is a chain flop's scan data
# pin and the chain flop that drives it, through buffers. A used spare flop
# goes into the nearest link whose sender is not a synchronizer's first
# stage, so it is never the last flop of a chain.
def through_buffers(net):
    while True:
        driver = base.driver.get(net)
        if driver is None or not re.match(r"sg13g2_buf_", base.instances[driver[0]][0]):
            return driver
        net = base.instances[driver[0]][1]["A"]


def chain_next(net, depth=0):
    for inst, pin in base.loads.get(net, []):
        if inst == "" and pin.startswith("scan_out"):
            return ("port", pin)
    for inst, pin in base.loads.get(net, []):
        if inst and pin == "SCD":
            return ("flop", inst)
        if inst and pin == "D" and base.instances[inst][0].startswith("sg13g2_dllrq"):
            return ("flop", inst)
    if depth < 4:
        for inst, pin in base.loads.get(net, []):
            if inst and re.match(r"sg13g2_buf_", base.instances[inst][0]):
                found = chain_next(base.instances[inst][1]["X"], depth + 1)
                if found:
                    return found
    return None


chain_of = {}
for port in base.inputs:
    match = re.fullmatch(r"scan_in\[(\d+)\]", port)
    if not match:
        continue
    net = port
    members = []
    for _ in range(5000):
        found = chain_next(net)
        if found is None or found[0] == "port":
            break
        members.append(found[1])
        net = base.instances[found[1]][1].get("Q")
        if net is None:
            break
    if found and found[0] == "port" and members:
        for inst in members:
            chain_of[inst] = int(match.group(1))
if not chain_of:
    fail("no chain of the base traced from a scan input to a scan output")

links = []
for receiver, chain in chain_of.items():
    data = base.instances[receiver][1].get("SCD")
    if data is None:
        continue
    driver = through_buffers(data)
    if driver is None or chain_of.get(driver[0]) != chain or driver[1] != "Q":
        continue
    if re.search(r"sync\.stage1", driver[0]):
        continue
    links.append((driver[0], receiver, data, chain))

spare_flops = [(name, assigned[("register", name)]) for name in added_registers]
chain_growth = defaultdict(int)
scan_links = []
taken = {}
for name, spare in spare_flops:
    here = places[spare]
    sender, receiver, data, chain = min(
        links, key=lambda link: (distance(here, places[link[0]]) + distance(here, places[link[1]]), link[1]))
    taken.setdefault((sender, receiver, data, chain), []).append(spare)
for (sender, receiver, data, chain), flops in taken.items():
    start = places[sender]
    flops.sort(key=lambda spare: distance(start, places[spare]))
    feed = data
    for spare in flops:
        connect(spare, "SCD", feed)
        feed = output_nets[(spare, "Q")]
    connect(receiver, "SCD", feed)
    chain_growth[chain] += len(flops)
    scan_links.append(f"{sender} {receiver} {' '.join(flops)} chain {chain}")

# CHECKS
# Fanout of every net that gained a load, and no input of a used spare left
# open or on a tie net.
changes = {}
for name, (master, pins) in base.instances.items():
    before = original[name]
    for pin in set(before) | set(pins):
        if before.get(pin) != pins.get(pin):
            changes[(name, pin)] = (before.get(pin), pins.get(pin))
touched = {net for pair in changes.values() for net in pair if net is not None}
over = [net for net in touched if sum(1 for inst, pin in base.loads.get(net, []) if inst) > FANOUT_LIMIT]
if over:
    fail("nets over the fanout limit after the patch: " + " ".join(sorted(over)[:8]))
for spare in used:
    master, pins = base.instances[spare]
    for pin, direction in cells[master].directions.items():
        if direction != "input":
            continue
        net = pins.get(pin)
        if net is None:
            fail(f"input {pin} of used spare {spare} is open")
        driver = base.driver.get(net)
        if driver and spares.get(driver[0], ("",))[0] == "sg13g2_tielo":
            fail(f"input {pin} of used spare {spare} is still tied low")
made = [name for name in base.instances if name not in original]
if made:
    fail("the patch made cells: " + " ".join(made[:8]))

# OUTPUTS
with open(args.patch, "w") as handle:
    for net in created:
        handle.write(f"net {net}\n")
    for (inst, pin), (before, after) in sorted(changes.items()):
        if before is not None:
            handle.write(f"disconnect {inst} {pin} {before}\n")
    for (inst, pin), (before, after) in sorted(changes.items()):
        if after is not None:
            handle.write(f"connect {inst} {pin} {after}\n")

with open(args.report, "w") as handle:
    handle.write(f"registers_added {len(added_registers)}\n")
    for name in added_registers:
        handle.write(f"register_added {name} {assigned[('register', name)]}\n")
    handle.write(f"registers_changed {len(changed_registers)}\n")
    for name in changed_registers:
        handle.write(f"register_changed {name}\n")
    handle.write(f"revision_moves {len(revision_moves)}\n")
    for net, old, new_inst in revision_moves:
        handle.write(f"revision_move {net} {old} {new_inst}\n")
    handle.write(f"spares_used {len(used)}\n")
    for spare in sorted(used):
        handle.write(f"spare_used {spare} {spares[spare][0]} group {spares[spare][1]} for {used[spare]}\n")
    for item in hookups:
        handle.write(f"hookup {item}\n")
    for item in leaf_buffers:
        handle.write(f"leaf_buffer {item}\n")
    for item in scan_links:
        handle.write(f"scan_link {item}\n")
    for item in notes:
        handle.write(f"note {item}\n")
    handle.write(f"nets_created {len(created)}\n")
    handle.write(f"pins_changed {len(changes)}\n")
    handle.write(f"nets_touched {len(touched)}\n")

with open(args.chains) as handle:
    record = handle.read().splitlines()
with open(args.chains_out, "w") as handle:
    for line in record:
        words = line.split()
        if words[:1] == ["chain"] and int(words[1]) in chain_growth:
            words[4] = str(int(words[4]) + chain_growth[int(words[1])])
            line = " ".join(words)
        handle.write(line + "\n")

print(f"{len(added_registers)} registers added, {len(changed_registers)} changed, {len(revision_moves)} revision bits "
      f"moved, {len(used)} spares used, {len(created)} nets created")

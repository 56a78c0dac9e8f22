#!/usr/bin/env python3
"""Change list of the completion stamp's metal-only fix, from a routed netlist, its DEF and its chain file."""

import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# Pins of the kit's scan flop (SDFH), which the Liberty gives no test roles for
DATA_PIN = "D"
SCAN_IN_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
OUTPUT_PIN = "QN"

COUNTER = re.compile(r"^u_jobctl\.cycle_count\[(\d+)\]")
COUNTER_WIDTH = 22
WORD = re.compile(r"^u_config\.stage2_word\[(\d+)\]")
ADDRESS = re.compile(r"^u_config\.stage1_address\[(\d+)\]")
ADDRESS_CAPABILITY = 0x0100
VERSION_BIT = 9
SPARE = re.compile(r"^spare_(\d+)_([a-z]+\d*)$")
# Scan insertions that add more wire than this get a buffer of their own
SCAN_BUFFER_UM = 10.0
SPARE_ROLES = {"NOR2": ("nor0", "nor1"), "NAND2": ("nand0", "nand1"), "XOR2": ("xor2",), "OR2": ("ao22",),
               "AO22": ("ao22",), "INV": ("inv0", "inv1"), "BUF": ("buf0", "buf1")}


class Failure(Exception):
    pass


# Netlist

PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|\{[^}]*\}|[^()\s]*)\s*\)")
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    """Flat structural Verilog: ports and instances with their pin nets."""

    def __init__(self, path):
        text = open(path).read()
        header = text.index(");")
        self.module = text.split()[1]
        self.ports = {}
        self.insts = {}
        for statement in text[header + 2:].split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "endmodule", "assign")):
                if statement.startswith("assign"):
                    raise Failure(f"{path}: assign statements are not read: {statement[:80]}")
                continue
            port = PORT.match(" ".join(statement.split()))
            if port:
                direction, high, low, name = port.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise Failure(f"{path}: unread statement: {statement[:80]}")
            cell, name, body = match.groups()
            pins = {}
            for pin, net in PIN.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    pins[pin] = tuple(net_name(bit) for bit in net[1:-1].split(","))
                elif net:
                    pins[pin] = net_name(net)
            self.insts[net_name(name)] = (cell, pins)


# Liberty

class Expression:
    """Liberty function, parsed once and rendered as Python over bit vectors."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^])")

    def __init__(self, text):
        self.text = text
        self.tokens = [t for t in self.TOKEN.findall(text)]
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise Failure(f"unread Liberty function {text!r}")
        self.position = 0
        self.tree = self.sum()
        if self.position != len(self.tokens):
            raise Failure(f"unread Liberty function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def sum(self):
        node = self.xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.xor())
        return node

    def xor(self):
        node = self.product()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.product())
        return node

    def product(self):
        node = self.unary()
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.unary())
        return node

    def unary(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.unary())
        elif self.peek() == "(":
            self.take()
            node = self.sum()
            if self.take() != ")":
                raise Failure(f"unbalanced Liberty function {self.text!r}")
        else:
            token = self.take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def python(self, names, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return names[node[1]]
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "not":
            return f"(~{self.python(names, node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.python(names, node[1])} {operator} {self.python(names, node[2])})"


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None

    @property
    def sequential(self):
        return self.state is not None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def evaluate(self, expression, values, mask):
        names = {pin: f"V[{pin!r}]" for pin in expression.pins()}
        return eval(expression.python(names), {"M": mask, "V": values}) & mask

    def capture(self, values, mask):
        """State after a clock edge, from the values of the input pins."""
        return self.evaluate(self.next_state, values, mask)

    def output(self, pin, state, mask):
        values = {self.state[0]: state, self.state[1]: ~state & mask}
        return self.evaluate(self.functions[pin], values, mask)

    def functional(self, data, mask):
        """Output pin values for each output, when the flop holds DATA taken in functional mode."""
        state = self.capture({DATA_PIN: data, SCAN_ENABLE_PIN: 0, SCAN_IN_PIN: 0}, mask)
        return {pin: self.output(pin, state, mask) for pin in self.outputs()}

    def held(self, state, mask):
        """The functional data value that a state stands for."""
        one = self.capture({DATA_PIN: 1, SCAN_ENABLE_PIN: 0, SCAN_IN_PIN: 0}, 1)
        return state if one else ~state & mask


class Library:
    """Pin directions and functions of the kit's cells, from its typical-corner Liberty."""

    CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)
    TOKEN = re.compile(r"(?<![\w])(pin|ff|latch|bus|bundle|statetable)\s*\(([^)]*)\)\s*\{"
                       r"|(?<![\w])(direction|function|next_state)\s*:\s*\"?([^\";\n]*)\"?\s*;|([{}])")

    def __init__(self, platform, names):
        self.cells = {}
        paths = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "*_TT_*.lib*")))
        paths = [path for path in paths if "_SRAM_" not in path]
        if not paths:
            raise Failure(f"no typical-corner Liberty under {platform}/lib/NLDM")
        wanted = set(names)
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            starts = list(self.CELL.finditer(text))
            for index, start in enumerate(starts):
                name = start.group(1)
                if name not in wanted or name in self.cells:
                    continue
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                self.cells[name] = self.read_cell(name, text[start.end():end])

    def read_cell(self, name, text):
        cell = Cell(name)
        depth = 0
        group = None
        for match in self.TOKEN.finditer(text):
            kind, argument, attribute, value, brace = match.groups()
            if kind:
                depth += 1
                if depth == 2:
                    group = (kind, [a.strip().strip('"') for a in argument.split(",")])
                    if kind in ("latch", "statetable", "bus", "bundle"):
                        cell.directions.setdefault("?" + kind, kind)
            elif brace == "{":
                depth += 1
            elif brace == "}":
                depth -= 1
                if depth == 1:
                    group = None
                if depth == 0:
                    break
            elif attribute and group and depth == 2:
                kind, arguments = group
                if kind == "pin" and attribute == "direction":
                    cell.directions[arguments[0]] = value.strip()
                elif kind == "pin" and attribute == "function":
                    cell.functions[arguments[0]] = Expression(value)
                elif kind == "ff" and attribute == "next_state":
                    cell.state = tuple(arguments)
                    cell.next_state = Expression(value)
        return cell


# Connectivity and evaluation

class Design:
    """A netlist with its drivers and loads, which takes pin changes and evaluates logic cones."""

    def __init__(self, netlist, library):
        self.module = netlist.module
        self.ports = dict(netlist.ports)
        self.insts = dict(netlist.insts)
        self.library = library
        self.index()

    def cell(self, inst):
        return self.library.cells.get(self.insts[inst][0])

    def direction(self, inst, pin):
        cell = self.cell(inst)
        return cell.directions.get(pin, "unknown") if cell else "unknown"

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.multiple = []
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for inst, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                for bit in (net if isinstance(net, tuple) else (net,)):
                    if self.direction(inst, pin) == "output":
                        if bit in self.driver:
                            self.multiple.append(bit)
                        self.driver[bit] = (inst, pin)
                    else:
                        self.loads[bit].append((inst, pin))

    def changed(self, changes):
        """A copy of the design with pin changes (instance, pin, old net, new net) made."""
        copy = Design.__new__(Design)
        copy.module, copy.ports, copy.library = self.module, self.ports, self.library
        copy.insts = dict(self.insts)
        for inst, pin, old, new in changes:
            if inst not in copy.insts:
                raise Failure(f"no instance {inst}")
            cell, pins = copy.insts[inst]
            if pin not in self.library.cells[cell].directions:
                raise Failure(f"{inst} ({cell}) has no pin {pin}")
            if pins.get(pin, "-") != old:
                raise Failure(f"{inst}/{pin} is on {pins.get(pin, '-')}, not on {old}")
            pins = dict(pins)
            pins[pin] = new
            copy.insts[inst] = (cell, pins)
        copy.index()
        return copy

    def source(self, net):
        """True where evaluation starts: ports, flop and macro outputs and undriven nets."""
        inst, _ = self.driver.get(net, (None, None))
        return inst is None or self.boundary(inst)

    def boundary(self, inst):
        """True for flops, clock gates, macros and any cell without a function for every output."""
        cell = self.cell(inst)
        return cell is None or cell.sequential or any(key.startswith("?") for key in cell.directions) or \
            any(pin not in cell.functions for pin in cell.outputs())

    def cone(self, targets, stop=()):
        """Gates that drive TARGETS in evaluation order, and the source nets they start from."""
        order, sources, seen = [], [], set()
        stop = set(stop)
        for target in targets:
            stack = [(target, False)]
            while stack:
                net, done = stack.pop()
                inst = self.driver.get(net, (None, None))[0]
                if done:
                    order.append(inst)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                if net in stop or self.source(net):
                    sources.append(net)
                    continue
                if inst in seen:
                    continue
                seen.add(inst)
                stack.append((net, True))
                cell, pins = self.insts[inst]
                for pin in self.library.cells[cell].inputs():
                    if pin not in pins:
                        raise Failure(f"{inst}/{pin} is unconnected")
                    stack.append((pins[pin], False))
        return order, sources

    def compile(self, targets, stop=()):
        """Python function of the cone: f(source values, mask) -> target values, all as bit vectors."""
        order, sources = self.cone(targets, stop)
        names = {}

        def name(net):
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]

        lines = ["def evaluate(S, M):"]
        for index, net in enumerate(sources):
            lines.append(f"    {name(net)} = S[{index}]")
        for inst in order:
            cell, pins = self.insts[inst]
            library = self.library.cells[cell]
            inputs = {pin: name(pins[pin]) for pin in library.inputs()}
            for pin in library.outputs():
                if pin in pins and pins[pin] not in sources:
                    lines.append(f"    {name(pins[pin])} = {library.functions[pin].python(inputs)} & M")
        lines.append("    return [" + ", ".join(name(net) for net in targets) + "]")
        scope = {}
        exec("\n".join(lines), scope)
        return scope["evaluate"], sources

    def fanout(self, inst, limit=20000):
        """Flop, macro and port pins that the outputs of INST reach through logic."""
        sinks, seen, stack = set(), {inst}, [inst]
        while stack:
            current = stack.pop()
            cell, pins = self.insts[current]
            for pin in self.library.cells[cell].outputs():
                for load in self.loads.get(pins.get(pin), []):
                    load_inst = load[0]
                    if load_inst is None or self.boundary(load_inst):
                        sinks.add(load)
                    elif load_inst not in seen:
                        seen.add(load_inst)
                        stack.append(load_inst)
                        if len(seen) > limit:
                            raise Failure(f"fanout of {inst} exceeds {limit} gates")
        return sinks


def pattern(variable, width):
    """Bit vector of WIDTH patterns in which VARIABLE counts in binary."""
    period = 1 << (variable + 1)
    if period > width:
        return 0
    vector = ((1 << (1 << variable)) - 1) << (1 << variable)
    while period < width:
        vector |= vector << period
        period <<= 1
    return vector


# Placement

class Placement:
    """Cell centres from the DEF's components, in um."""

    def __init__(self, def_path, platform):
        self.units = None
        self.centres = {}
        self.pins = {}
        sizes = {}
        for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
            text = open(path).read()
            for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                if size:
                    sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        section = None
        statement = ""
        with open(def_path) as handle:
            for line in handle:
                if self.units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                if line.startswith(("COMPONENTS", "PINS")):
                    section = line.split()[0]
                    continue
                if line.startswith("END "):
                    if line.split()[1] == "PINS" and self.centres:
                        break
                    section = None
                    continue
                if section is None:
                    continue
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(fields))
                if not place or fields[0] != "-":
                    continue
                x, y = int(place.group(1)) / self.units, int(place.group(2)) / self.units
                name = fields[1].replace("\\", "")
                if section == "COMPONENTS":
                    width, height = sizes.get(fields[2], (0.0, 0.0))
                    if place.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    self.centres[name] = (x + width / 2, y + height / 2)
                else:
                    self.pins[name] = (x, y)
        if not self.centres:
            raise Failure(f"no placed components in {def_path}")

    def at(self, inst_or_port):
        inst, pin = inst_or_port if isinstance(inst_or_port, tuple) else (inst_or_port, None)
        if inst is None:
            return self.pins[pin]
        return self.centres[inst]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "chain" or len(fields) < 3:
            raise Failure(f"{path}: unread line {line[:60]!r}")
        chains[int(fields[1])] = [field.replace("\\", "") for field in fields[2:]]
    return chains


# The change

class Change:
    """Pin moves, spare cells used and new nets, in the order they are written."""

    def __init__(self, design, placement):
        self.design = design
        self.placement = placement
        self.pins = []
        self.chains = []
        self.gates = []
        self.notes = []
        self.spares = self.find_spares()
        self.used = set()

    def copy(self):
        other = Change.__new__(Change)
        other.__dict__.update(self.__dict__)
        for key in ("pins", "chains", "gates", "notes"):
            setattr(other, key, list(getattr(self, key)))
        other.used = set(self.used)
        return other

    def find_spares(self):
        clusters = collections.defaultdict(dict)
        for inst in self.design.insts:
            match = SPARE.match(inst)
            if match:
                clusters[int(match.group(1))][match.group(2)] = inst
        if not clusters:
            raise Failure("no spare clusters spare_NN_* in the netlist")
        for number, cells in clusters.items():
            low = f"spare_{number:02d}_low"
            for role, inst in cells.items():
                cell, pins = self.design.insts[inst]
                if role == "flop":
                    held = f"spare_{number:02d}_d"
                    if pins.get(DATA_PIN) != held or pins.get(SCAN_IN_PIN) != held:
                        raise Failure(f"{inst} is not on its hold loop")
                elif role not in ("hold", "tielo", "tiehi"):
                    library = self.design.library.cells[cell]
                    if any(pins.get(pin) != low for pin in library.inputs()) or \
                            any(pin in pins for pin in library.outputs()):
                        raise Failure(f"{inst} is not a free spare")
        return clusters

    def take(self, role_choices, anchor, clusters=None):
        """The free spare cell of one of the roles nearest ANCHOR."""
        best = None
        for number, cells in self.spares.items():
            if clusters is not None and number not in clusters:
                continue
            for role in role_choices:
                inst = cells.get(role)
                if inst and inst not in self.used:
                    cost = distance(self.placement.at(inst), anchor)
                    if best is None or cost < best[0]:
                        best = (cost, inst, number)
        if best is None:
            raise Failure(f"no free spare of {'/'.join(role_choices)}")
        self.used.add(best[1])
        return best[1], best[2]

    def move(self, inst, pin, new, reason):
        old = self.design.insts[inst][1].get(pin, "-")
        if old == new:
            raise Failure(f"{inst}/{pin} is already on {new}")
        self.pins.append((inst, pin, old, new, reason))

    def gate(self, function, inputs, output, reason, anchor_insts, clusters=None):
        """A spare gate of FUNCTION with its inputs moved off the tie and its output on net OUTPUT."""
        points = [self.placement.at(inst) for inst in anchor_insts]
        inst, number = self.take(SPARE_ROLES[function], centroid(points), clusters)
        cell, pins = self.design.insts[inst]
        library = self.design.library.cells[cell]
        pin_inputs = library.inputs()
        if function == "OR2":
            # AO22 as an OR: both pins of each product on the same net, so no input stays on the tie
            a, b = inputs
            inputs = [a, a, b, b]
        if len(inputs) != len(pin_inputs):
            raise Failure(f"{inst}: {len(inputs)} inputs for {len(pin_inputs)} pins")
        for pin, net in zip(sorted(pin_inputs), inputs):
            self.move(inst, pin, net, reason)
        self.move(inst, library.outputs()[0], output, reason)
        self.gates.append((inst, cell, function, inputs, output, reason, number))
        return inst


def counter_flops(design):
    bits = {}
    for inst in design.insts:
        match = COUNTER.match(inst)
        if match:
            bits[int(match.group(1))] = inst
    if sorted(bits) != list(range(COUNTER_WIDTH)):
        raise Failure(f"cycle counter flops found for bits {sorted(bits)}, expected 0 to {COUNTER_WIDTH - 1}")
    return [bits[bit] for bit in range(COUNTER_WIDTH)]


def flag_support(design, order, sources, allowed):
    """Nets of the cone whose logic reads only ALLOWED sources (and constants)."""
    inside = {net: net in allowed for net in sources}
    for inst in order:
        cell, pins = design.insts[inst]
        library = design.library.cells[cell]
        flag = all(inside[pins[pin]] for pin in library.inputs())
        for pin in library.outputs():
            if pin in pins:
                inside[pins[pin]] = flag
    return [net for net, flag in inside.items() if flag and net not in sources]


def find_clear(design, flops):
    """Nets equal to the counter's clear (reset or tick edge), and to its complement."""
    data = [design.insts[flop][1][DATA_PIN] for flop in flops]
    order, sources = design.cone(data)
    counter_outputs = {design.insts[flop][1][OUTPUT_PIN] for flop in flops}
    others = [net for net in sources if net not in counter_outputs]
    if not 1 <= len(others) <= 8:
        raise Failure(f"the counter's next state reads {len(others)} other signals: {others}")
    candidates = flag_support(design, order, sources, set(others))
    evaluate, order_sources = design.compile(data + candidates)

    # Every assignment of the other signals, each with counter values 0, all ones and random ones
    generator = random.Random(7)
    counts = [0, (1 << COUNTER_WIDTH) - 1] + [generator.getrandbits(COUNTER_WIDTH) for _ in range(30)]
    assignments = 1 << len(others)
    width = assignments * len(counts)
    mask = (1 << width) - 1
    values = []
    for net in order_sources:
        if net in others:
            variable = others.index(net)
            vector = 0
            for lane in range(width):
                if (lane % assignments) >> variable & 1:
                    vector |= 1 << lane
        else:
            bit = flops.index(design.driver[net][0])
            vector = 0
            for lane in range(width):
                if counts[lane // assignments] >> bit & 1:
                    vector |= 1 << lane
            vector = ~vector & mask  # QN of the counter
        values.append(vector)
    results = evaluate(values, mask)
    any_one = 0
    for vector in results[:len(data)]:
        any_one |= vector
    cleared = [not any((any_one >> (k * assignments + a)) & 1 for k in range(len(counts))) for a in range(assignments)]
    clear = sum(1 << a for a in range(assignments) if cleared[a])
    if clear in (0, (1 << assignments) - 1):
        raise Failure("the counter has no clear condition among its other signals")
    positive, negative = [], []
    for net, vector in zip(candidates, results[len(data):]):
        folded = 0
        for a in range(assignments):
            folded |= ((vector >> a) & 1) << a
        if all(((vector >> (k * assignments)) & ((1 << assignments) - 1)) == folded for k in range(len(counts))):
            if folded == clear:
                positive.append(net)
            elif folded == ~clear & ((1 << assignments) - 1):
                negative.append(net)
    return positive, negative


def read_back_registers(design):
    """The configuration unit's read-back word and address flops, by bit."""
    words, address = {}, {}
    for inst in design.insts:
        match = WORD.match(inst)
        if match:
            words[int(match.group(1))] = inst
        match = ADDRESS.match(inst)
        if match:
            address[int(match.group(1))] = inst
    return words, address


def find_capability(design):
    """Read-back register flops, address flops, and nets equal to the capability address decode."""
    words, address = read_back_registers(design)
    if VERSION_BIT not in words or VERSION_BIT - 1 not in words:
        raise Failure("no read-back register bits 8 and 9 (u_config.stage2_word)")
    if sorted(address) != list(range(16)):
        raise Failure(f"address register bits {sorted(address)} found, expected 0 to 15")
    data = [design.insts[words[bit]][1][DATA_PIN] for bit in sorted(words)]
    order, sources = design.cone(data)
    address_outputs = {}
    for bit, inst in address.items():
        address_outputs[design.insts[inst][1][OUTPUT_PIN]] = bit
    candidates = flag_support(design, order, sources, set(address_outputs))
    evaluate, candidate_sources = design.compile(candidates)

    # Every address, each source flop's output as its cell gives it for the address bit it holds
    width = 1 << 16
    mask = (1 << width) - 1
    values = []
    for net in candidate_sources:
        if net not in address_outputs:
            raise Failure(f"address decode reads {net}")
        flop = design.driver[net][0]
        cell = design.cell(flop)
        held = pattern(address_outputs[net], width)
        values.append(cell.functional(held, mask)[design.driver[net][1]])
    decode = 1 << ADDRESS_CAPABILITY
    positive, negative = [], []
    for net, vector in zip(candidates, evaluate(values, mask)):
        if vector == decode:
            positive.append(net)
        elif vector == ~decode & mask:
            negative.append(net)
    return words, address, positive, negative


def inverter_input(design, net):
    """The input net of an inverter that drives NET, if one does."""
    inst = design.driver.get(net, (None, None))[0]
    if inst is None or design.boundary(inst):
        return None
    cell = design.cell(inst)
    if len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    pin, output = cell.inputs()[0], cell.outputs()[0]
    if [cell.evaluate(cell.functions[output], {pin: value}, 1) for value in (0, 1)] != [1, 0]:
        return None
    return design.insts[inst][1][pin]


def nearest_net(design, placement, nets, anchor):
    def where(net):
        inst = design.driver[net][0]
        return placement.at(inst) if inst else placement.at((None, net))
    return min(nets, key=lambda net: (distance(where(net), anchor), net))


def build(design, placement, chains, plans=("select", "multiplexer")):
    change = Change(design, placement)
    reasons = []

    # Counter and its clear
    flops = counter_flops(design)
    clear, clear_n = find_clear(design, flops)
    change.notes.append(f"clear of the counter on {len(clear)} net(s), its complement on {len(clear_n)}")
    counter_centre = centroid(placement.at(flop) for flop in flops)

    # Prescaler flops from the two clusters nearest the counter
    ranked = sorted(change.spares, key=lambda n: (distance(placement.at(change.spares[n]["flop"]), counter_centre), n))
    clusters = ranked[:2]
    prescale = [change.spares[n]["flop"] for n in clusters]
    for inst in prescale:
        change.used.add(inst)
        change.used.add(inst.replace("_flop", "_hold"))
    held = [design.insts[inst][1][DATA_PIN] for inst in prescale]  # hold inverter outputs: p
    stored_n = [design.insts[inst][1][OUTPUT_PIN] for inst in prescale]  # QN: not p
    if not clear:
        clear_net = "eco_count_clear"
        change.gate("INV", [nearest_net(design, placement, clear_n, counter_centre)], clear_net,
                    "clear of the counter, positive", prescale, clusters)
        reasons.append("the routed logic holds the counter's clear only as its complement, so an inverter makes it")
    else:
        clear_net = nearest_net(design, placement, clear, counter_centre)

    # Prescaler next state and its terminal count
    change.gate("NOR2", [clear_net, held[0]], "eco_prescale_p0_next",
                "prescale bit 0: toggles, cleared with the counter", [prescale[0]], clusters)
    change.move(prescale[0], DATA_PIN, "eco_prescale_p0_next", "prescale bit 0 next state")
    change.gate("XOR2", [stored_n[1], held[0]], "eco_prescale_p1_same",
                "prescale bit 1 equals bit 0", [prescale[1], prescale[0]], clusters)
    change.gate("NOR2", [clear_net, "eco_prescale_p1_same"], "eco_prescale_p1_next",
                "prescale bit 1: toggles when bit 0 is set, cleared with the counter", [prescale[1]], clusters)
    change.move(prescale[1], DATA_PIN, "eco_prescale_p1_next", "prescale bit 1 next state")

    # Bit 0's loads: the carry and saturation logic of the upper bits, bit 0's own next state, and others
    bit0 = flops[0]
    bit0_out = design.insts[bit0][1][OUTPUT_PIN]
    counter_data = {(flop, DATA_PIN) for flop in flops}
    shared, own, untouched = [], [], []
    for load in design.loads[bit0_out]:
        inst, pin = load
        cell = design.cell(inst) if inst else None
        if inst is None or cell is None or cell.sequential:
            untouched.append(load)
            continue
        sinks = design.fanout(inst)
        counted = sinks & counter_data
        if not counted:
            untouched.append(load)
        elif counted != sinks:
            raise Failure(f"{inst}/{pin} reads cycle_count[0] for the counter and for {sorted(sinks - counted)[:3]}")
        elif counted == {(bit0, DATA_PIN)}:
            own.append(load)
        else:
            shared.append(load)
    if not shared:
        raise Failure("cycle_count[0] feeds no carry or saturation logic")

    # The enable straight from the flops' outputs, an OR of both QN, near the counter logic that reads it.
    # Taken through the hold inverters and a NAND2 it missed setup by 7 ps on revision B.
    change.gate("OR2", stored_n, "eco_prescale_full_n",
                "prescale count is not 3 (counter enable, low active)", [inst for inst, _ in shared + own] + [bit0])
    gated = "eco_count_bit0_gated_n"
    change.gate("OR2", [bit0_out, "eco_prescale_full_n"], gated,
                "not (bit 0 and enable), for the carry and saturation logic of bits 1 to 21",
                [inst for inst, _ in shared] + [bit0])
    for inst, pin in shared:
        change.move(inst, pin, gated, "carry and saturation logic reads bit 0 gated by the prescale enable")

    # Bit 0's own next state: an XOR where bit 0 enters its own logic, tried first, else a multiplexer
    plans = [plan for plan in plans if own or plan != "select"]
    from check_change import counter_proof
    trial = None
    for plan in plans:
        trial = change.copy()
        if plan == "select":
            trial.gate("XOR2", [bit0_out, "eco_prescale_full_n"], "eco_count_bit0_select",
                       "bit 0 as its own logic reads it: not bit 0 when enabled, bit 0 otherwise",
                       [inst for inst, _ in own] + [bit0])
            for inst, pin in own:
                trial.move(inst, pin, "eco_count_bit0_select", "bit 0 holds unless the prescale enable is set")
        else:
            old_next = design.insts[bit0][1][DATA_PIN]
            trial.gate("INV", ["eco_prescale_full_n"], "eco_prescale_full",
                       "prescale count is 3 (counter enable)", [bit0])
            trial.gate("NOR2", [bit0_out, clear_net], "eco_count_bit0_hold",
                       "bit 0 held, cleared with the counter", [bit0])
            trial.gate("AO22", ["eco_prescale_full", old_next, "eco_prescale_full_n", "eco_count_bit0_hold"],
                       "eco_count_bit0_next", "bit 0 next state: counted when enabled, held otherwise", [bit0])
            trial.move(bit0, DATA_PIN, "eco_count_bit0_next", "bit 0 takes the enabled next state")
        changed = design.changed([line[:4] for line in trial.pins])
        result = counter_proof(changed, flops, prescale)
        if result.passed:
            break
        change.notes.append(f"bit 0 by {plan}: {result.message}")
    else:
        raise Failure("no plan for bit 0 passes: " + "; ".join(change.notes))
    change = trial
    change.notes.append(f"bit 0's own next state by {plan}")
    if plan == "multiplexer":
        reasons.append("bit 0's own next state is folded so that no single XOR reaches it, so it takes "
                       "an inverter, a NOR2 and an AO22 as a multiplexer")

    # Capability version 3: bit 9 also set where the capability address is decoded
    words, address, decode, decode_n = find_capability(design)
    change.notes.append(f"capability address decoded on {len(decode)} net(s), its complement on {len(decode_n)}")
    word = words[VERSION_BIT]
    word_next = design.insts[word][1][DATA_PIN]
    anchor = placement.at(word)
    word_next_n = inverter_input(design, word_next)
    if decode:
        decode_net = nearest_net(design, placement, decode, anchor)
        change.gate("OR2", [word_next, decode_net], "eco_capability_bit9",
                    "read-back bit 9 also set for the capability address (version 3)", [word])
    elif decode_n and word_next_n:
        decode_net = nearest_net(design, placement, decode_n, anchor)
        change.gate("NAND2", [word_next_n, decode_net], "eco_capability_bit9",
                    "read-back bit 9 also set for the capability address (version 3), from the inputs of "
                    "the inverters that drive both", [word])
    elif decode_n:
        decode_net = nearest_net(design, placement, decode_n, anchor)
        change.gate("INV", [word_next], "eco_capability_bit9_old_n", "read-back bit 9, inverted", [word])
        change.gate("NAND2", ["eco_capability_bit9_old_n", decode_net], "eco_capability_bit9",
                    "read-back bit 9 also set for the capability address (version 3)", [word])
        reasons.append("the routed logic decodes the capability address only as its complement, so bit 9 "
                       "takes an inverter and a NAND2 instead of one OR")
    else:
        raise Failure("no net of the read-back logic decodes the capability address alone")
    change.move(word, DATA_PIN, "eco_capability_bit9", "read-back bit 9 from the version 3 term")
    change.capability = (word, word_next, decode_net, bool(decode), change.gates[-1])
    change.counter = (flops, clear_net, prescale, shared, own, untouched, plan)

    # Scan: each prescaler flop joins a different shortest chain where it adds the least wire
    insert_scan(change, chains, prescale)
    change.reasons = reasons
    return change


def scan_links(design, chains):
    """For each chain, the pin that each element's scan data enters by, with its net."""
    links = {}
    for number, elements in chains.items():
        entries = []
        for element in elements:
            if element not in design.insts:
                raise Failure(f"chain {number}: no flop {element}")
            entries.append((element, SCAN_IN_PIN, design.insts[element][1][SCAN_IN_PIN]))
        last_out = design.insts[elements[-1]][1][OUTPUT_PIN]
        port = f"scan_out[{number}]"
        if port not in design.ports:
            raise Failure(f"no port {port}")
        # The scan output's buffer path back to the last flop
        net = port
        while True:
            inst, pin = design.driver.get(net, (None, None))
            if inst is None:
                raise Failure(f"{port} is not driven from the chain's last flop")
            cell = design.cell(inst)
            inputs = cell.inputs() if cell else []
            if len(inputs) != 1:
                raise Failure(f"{port} is driven through {inst}, not a buffer")
            previous = design.insts[inst][1][inputs[0]]
            if previous == last_out:
                entries.append((inst, inputs[0], previous))
                break
            net = previous
        links[number] = entries
    return links


def insert_scan(change, chains, prescale):
    design, placement = change.design, change.placement
    links = scan_links(design, chains)
    shortest = min(len(elements) for elements in chains.values())
    candidates = [n for n in sorted(chains) if len(chains[n]) == shortest]

    def net_points(net, without):
        points = []
        for inst, pin in [design.driver[net]] + design.loads[net]:
            if (inst, pin) != without:
                points.append(placement.at((inst, pin)) if inst is None else placement.at(inst))
        return points

    # Added wire of each insertion, from the pins of the nets it joins
    options = {}
    for flop in prescale:
        spot = placement.at(flop)
        own_points = net_points(design.insts[flop][1][OUTPUT_PIN], None)
        for number in candidates:
            best = None
            for index, (inst, pin, net) in enumerate(links[number]):
                element = placement.at(inst)
                rest = net_points(net, (inst, pin))
                added = min(distance(spot, p) for p in rest) + min(distance(element, p) for p in own_points) \
                    - min(distance(element, p) for p in rest)
                if best is None or added < best[0]:
                    best = (added, index)
            options[(flop, number)] = best
    # The scan wire loads the flop's QN, which also drives the counter's enable, so the longer of the two
    # insertions is kept short first and the total second.
    first, second = prescale
    pairs = [(max(options[(first, a)][0], options[(second, b)][0]), options[(first, a)][0] + options[(second, b)][0], a, b)
             for a in candidates for b in candidates if a != b]
    longest, total, chain_first, chain_second = min(pairs)
    change.scan = []
    for flop, number in ((first, chain_first), (second, chain_second)):
        added, index = options[(flop, number)]
        inst, pin, net = links[number][index]
        elements = chains[number]
        follows = elements[index - 1] if index > 0 else "scan_in"
        precedes = elements[index] if index < len(elements) else "scan_out"
        if inst not in elements:
            precedes = "scan_out"
        change.move(flop, SCAN_IN_PIN, net, f"scan chain {number}: joins after {follows}")
        scan_out = design.insts[flop][1][OUTPUT_PIN]
        if added > SCAN_BUFFER_UM:
            # A long scan wire would load the QN that drives the counter's enable, so the cluster's
            # buffer drives it.
            cluster = int(SPARE.match(flop).group(1))
            buffered = f"eco_scan_chain{number}"
            change.gate("BUF", [scan_out], buffered, f"scan chain {number}: drives the spare flop's scan wire",
                        [flop], [cluster])
            scan_out = buffered
        change.move(inst, pin, scan_out, f"scan chain {number}: takes the spare flop's output")
        change.chains.append((number, flop, follows, precedes, f"prescale flop, {added:.1f} um of added scan wire"))
        change.scan.append((number, flop, follows, precedes, added))


# Output

def rst_table(title, header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    head = "  ".join(f"{h:<{w}}" for h, w in zip(header, widths)).rstrip()
    text = [f".. table:: {title}", "", "   " + rule, "   " + head, "   " + rule]
    text += ["   " + "  ".join(f"{v:<{w}}" for v, w in zip(row, widths)).rstrip() for row in rows]
    return text + ["   " + rule, ""]


def write(change, args, tsv, rst):
    design = change.design
    lines = ["# Change list of the completion stamp fix (release 1.2), written by eco/change_list.py",
             f"# netlist {args.netlist}",
             f"# def {args.def_path}",
             f"# chains {args.chains}",
             "# action\tinstance or chain\tpin or flop\told net or follows\tnew net or precedes\treason"]
    for inst, pin, old, new, reason in change.pins:
        lines.append("\t".join(["pin", inst, pin, old, new, reason]))
    for number, flop, follows, precedes, reason in change.chains:
        lines.append("\t".join(["chain", str(number), flop, follows, precedes, reason]))
    with open(tsv, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    flops, clear_net, prescale, shared, own, untouched, plan = change.counter
    word, word_next, decode_net, positive, last_gate = change.capability
    gates = len(change.gates)
    title = "Change list of the completion stamp fix"
    text = [title, "=" * len(title), "",
            f"Written by eco/change_list.py from ``{args.netlist}``, with placement from ``{args.def_path}`` "
            f"and scan order from ``{args.chains}``. The change uses {gates} spare gates and {len(prescale)} spare "
            f"flops with their hold inverters ({gates + 2 * len(prescale)} spare cells), and moves "
            f"{len(change.pins)} pins.", ""]
    text += ["The prescaler's flops are ``" + "`` (bit 0) and ``".join(prescale) + "`` (bit 1). Their hold "
             "inverters stay on their outputs and give the prescale bits, while their data and scan inputs "
             f"leave the hold loop. Both clear on ``{clear_net}``, the counter's own clear (reset or tick edge).",
             ""]
    text += [f"Bit 0 of the counter (``{flops[0]}``) feeds the carry and saturation logic of bits 1 to 21 "
             f"at {len(shared)} pins, which now read it through the enable gate. "
             + (f"Where it enters its own next state ({len(own)} pin), it is read through an XOR with the "
                "enable, so that it holds while the enable is low. " if plan == "select" else
                "Its own next state is multiplexed between the old next state and the held value. ")
             + "Its other loads keep it as it is: " + ", ".join(f"``{i}/{p}``" for i, p in untouched) + ".", ""]
    inputs = sorted(set(last_gate[3]))
    text += [f"Bit 9 of the read-back word (``{word}``) now takes ``{last_gate[4]}``, the OR of its old next "
             f"state ``{word_next}`` and the capability address decode ``{decode_net}``, which is "
             f"{'high' if positive else 'low'} exactly for address 0x0100. ``{last_gate[0]}`` ({last_gate[2]}) "
             f"makes it from " + " and ".join(f"``{net}``" for net in inputs) + ".", ""]
    if change.reasons:
        text += ["More gates than the plan's eight are needed because " + "; and ".join(change.reasons) + ".", ""]
    text += rst_table("Spare cells used", ["Instance", "Cell", "Function", "Output", "Cluster"],
                      [[inst, cell, function, output, number]
                       for inst, cell, function, inputs, output, reason, number in change.gates]
                      + [[flop, design.insts[flop][0], f"prescale bit {index}", design.insts[flop][1][OUTPUT_PIN],
                          int(SPARE.match(flop).group(1))] for index, flop in enumerate(prescale)])
    made = sorted({new for _, _, _, new, _ in change.pins if new.startswith("eco_")})
    text += rst_table("Nets made", ["Net", "Driver", "Loads"],
                      [[net, next(f"{i}/{p}" for i, p, o, n, r in change.pins if n == net and
                                  design.direction(i, p) == "output"),
                        " ".join(f"{i}/{p}" for i, p, o, n, r in change.pins if n == net and
                                 design.direction(i, p) != "output")] for net in made])
    cut = collections.defaultdict(list)
    for inst, pin, old, new, reason in change.pins:
        if old != "-" and not re.match(r"spare_\d+_low$", old):
            cut[old].append(f"{inst}/{pin}")
    text += rst_table("Nets cut (loads taken off)", ["Net", "Loads moved"],
                      [[net, " ".join(loads)] for net, loads in sorted(cut.items())])
    after = design.changed([line[:4] for line in change.pins])
    idle = sorted(net for net in cut if not after.loads.get(net))
    if idle:
        text += ["The change leaves " + ", ".join(f"``{net}``" for net in idle) + " with a driver and no load.", ""]
    text += rst_table("Pins moved", ["Instance", "Pin", "Old net", "New net"],
                      [[inst, pin, old, new] for inst, pin, old, new, reason in change.pins])
    text += ["The scan wire added by each insertion is estimated as Manhattan distances between cell centres, "
             "so a link that passes close to the spare flop can show a small saving.", ""]
    text += rst_table("Scan chains joined", ["Chain", "Flop", "After", "Before", "Added wire, estimate (um)"],
                      [[number, flop, follows, precedes, f"{added:.1f}"]
                       for number, flop, follows, precedes, added in change.scan])
    left = []
    for number in sorted({gate[6] for gate in change.gates} | {int(SPARE.match(f).group(1)) for f in prescale}):
        free = [role for role, inst in sorted(change.spares[number].items())
                if inst not in change.used and role not in ("tielo", "tiehi", "hold")]
        left.append([f"spare_{number:02d}", " ".join(free)])
    text += rst_table("Cells left in the clusters used", ["Cluster", "Free cells"], left)
    with open(rst, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="change list (.tsv); the tables go beside it as .rst")
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--no-check", action="store_true")
    args = parser.parse_args()

    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    sys.modules.setdefault("change_list", sys.modules[__name__])
    try:
        netlist = Netlist(args.netlist)
        library = Library(args.platform, {cell for cell, _ in netlist.insts.values()})
        design = Design(netlist, library)
        placement = Placement(args.def_path, args.platform)
        chains = read_chains(args.chains)
        change = build(design, placement, chains)
    except Failure as error:
        sys.exit(f"change_list: {error}")
    stem = os.path.splitext(args.out)[0]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write(change, args, stem + ".tsv", stem + ".rst")
    print(f"change_list: {len(change.gates)} gates, {len(change.chains)} flops, {len(change.pins)} pins -> {stem}.tsv")
    for note in change.notes:
        print(f"change_list: {note}")
    if not args.no_check:
        import check_change
        sys.exit(check_change.run(design, read_chains(args.chains), stem + ".tsv"))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------
# netlist_patch.py : functional patch between two synthesized netlists
# ----------------------------------------------------------------

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import numpy

SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$|^MAJ$")
DRIVE = re.compile(r"^(.*?)(x\d+\w*)?_ASAP7_75t_[A-Z]+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
IGNORED_PORTS = re.compile(r"^scan_out(\[\d+\])?$")


# ================================================================
# Library pins
# ================================================================

def read_directions(lef_files):
    directions = {}
    for lef in lef_files:
        master = pin = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return directions


def read_functions(liberty_files):
    """Output pin functions of every cell, as Python expressions over its input pins."""
    functions = {}
    for liberty in liberty_files:
        opener = gzip.open if str(liberty).endswith(".gz") else open
        cell = pin = None
        with opener(liberty, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "cell" or words[0].startswith("cell("):
                    cell = re.search(r"\(\s*\"?([^\s\")]+)", line)[1]
                    pin = None
                elif words[0] == "pin" or words[0].startswith("pin("):
                    pin = re.search(r"\(\s*\"?([^\s\")]+)", line)[1]
                elif words[0] == "function" and cell and pin:
                    expression = re.search(r'"([^"]*)"', line)[1]
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def function_of(master):
    match = DRIVE.match(master)
    return match[1] if match else master


def kind_of(master):
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("TIEHI"):
        return "one"
    if master.startswith("TIELO"):
        return "zero"
    if master.startswith("fakeram"):
        return "macro"
    return "logic"


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# ================================================================
# Netlist reader
# ================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path, top, directions):
        self.path = path
        self.directions = directions
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.read(top)

    def read(self, top):
        text = Path(self.path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
        if not start:
            raise SystemExit(f"netlist_patch: no module {top} in {self.path}")
        body = text[start.end():text.index("endmodule", start.end())]
        body = body[body.index(";") + 1:]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if tokens:
                self.statement(tokens)
        for net, source in list(self.alias.items()):
            self.driver.setdefault(net, ("alias", source))

    def statement(self, tokens):
        head = tokens[0]
        if head in ("input", "output", "wire"):
            width, names = 1, tokens[1:]
            if names and names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                width, names = (msb, lsb), names[5:]
            for name in names:
                if name == ",":
                    continue
                name = unescape(name)
                self.widths[name] = width
                bits = self.bits_of(name)
                if head == "input":
                    self.inputs.extend(bits)
                    for bit in bits:
                        self.driver[bit] = ("port", bit)
                elif head == "output":
                    self.outputs.extend(bits)
            return
        if head == "assign":
            equal = tokens.index("=")
            left = self.expression(tokens[1:equal])
            right = self.expression(tokens[equal + 1:])
            for target, source in zip(left, right):
                self.alias[target] = source
                self.loads[source].append(("alias", target))
            return
        master, name = head, unescape(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth, end = 0, position + 3
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = self.expression(tokens[position + 3:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                position = end + 1
            else:
                position += 1
        self.cells[name] = (master, pins)
        directions = self.directions.get(master)
        if directions is None:
            raise SystemExit(f"netlist_patch: no LEF view of {master} ({name})")
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if directions.get(pin, directions.get(base)) == "OUTPUT":
                self.driver[net] = ("cell", name, pin)
            else:
                self.loads[net].append(("cell", name, pin))

    def bits_of(self, name):
        width = self.widths.get(name, 1)
        if width == 1:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                bits.extend(f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size))))
                position += 1
                continue
            name = unescape(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            else:
                bits.extend(self.bits_of(name))
                position += 1
        return bits


def unescape(token):
    return token[1:] if token.startswith("\\") else token


# ================================================================
# Structure
# ================================================================

class Structure:
    """Cone signatures of one netlist, back to registers, ports, macros and constants."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.signature = {}
        self.gates = {}
        self.gate_name = {}
        self.find_gates()

    def find_gates(self):
        netlist = self.netlist
        gated = defaultdict(set)
        for name, (master, pins) in netlist.cells.items():
            if kind_of(master) == "register":
                source = self.clock_source(pins.get("CLK"))
                if source[0] == "gate":
                    gated[source[1]].add(register_key(name))
        for name, (master, pins) in netlist.cells.items():
            if kind_of(master) == "gate":
                self.gates[name] = frozenset(gated.get(name, ()))

    def clock_source(self, net):
        netlist = self.netlist
        seen = 0
        while net is not None and seen < 64:
            seen += 1
            driver = netlist.driver.get(net)
            if driver is None:
                return ("none", net)
            if driver[0] == "port":
                return ("port", driver[1])
            if driver[0] == "alias":
                net = driver[1]
                continue
            master, pins = netlist.cells[driver[1]]
            if kind_of(master) == "gate":
                return ("gate", driver[1])
            if function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                net = pins.get("A")
                continue
            return ("logic", driver[1])
        return ("none", net)

    def net(self, net):
        known = self.signature.get(net)
        if known is not None:
            return known
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            missing = [item for item in inputs if item not in self.signature]
            if missing:
                if len(stack) > 100000:
                    raise SystemExit(f"netlist_patch: combinational loop at {current}")
                stack.extend(missing)
                continue
            self.signature[current] = self.compose(current)
            stack.pop()
        return self.signature[net]

    def inputs_of(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return []
        if driver[0] == "alias":
            return [driver[1]]
        master, pins = self.netlist.cells[driver[1]]
        if kind_of(master) != "logic":
            return []
        return [bit for pin, bit in pins.items() if pin != driver[2] and not bit.startswith("1'b")]

    def compose(self, net):
        if net.startswith("1'b"):
            return digest("constant", net[-1])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return digest("open")
        if driver[0] == "port":
            return digest("port", driver[1])
        if driver[0] == "alias":
            return self.signature[driver[1]]
        name, pin = driver[1], driver[2]
        master, pins = self.netlist.cells[name]
        kind = kind_of(master)
        if kind == "register":
            return digest("register", register_key(name), pin)
        if kind == "gate":
            return digest("gate", *sorted(self.gates[name]))
        if kind == "macro":
            return digest("macro", name, pin)
        if kind in ("one", "zero"):
            return digest("constant", "1" if kind == "one" else "0")
        function = function_of(master)
        operands = [(input_pin, self.leaf_or_net(bit)) for input_pin, bit in pins.items() if input_pin != pin]
        if function == "BUF" and len(operands) == 1:
            return operands[0][1]
        if SYMMETRIC.match(function):
            return digest(function, pin, *sorted(value for _, value in operands))
        return digest(function, pin, *(f"{input_pin}={value}" for input_pin, value in sorted(operands)))

    def leaf_or_net(self, bit):
        if bit.startswith("1'b"):
            return digest("constant", bit[-1])
        return self.signature[bit]

    def endpoints(self):
        """Endpoint name to the net that feeds it."""
        netlist = self.netlist
        ends = {}
        for name, (master, pins) in netlist.cells.items():
            kind = kind_of(master)
            if kind == "register":
                ends[("register", register_key(name))] = pins.get("D")
            elif kind == "gate":
                ends[("gate", tuple(sorted(self.gates[name])))] = pins.get("ENA")
            elif kind == "macro":
                for pin, bit in pins.items():
                    if netlist.directions[master].get(pin.split("[")[0]) != "OUTPUT" and pin != "clk":
                        ends[("macro", name, pin)] = bit
        for port in netlist.outputs:
            if not IGNORED_PORTS.match(port):
                ends[("port", port)] = port
        return ends


def digest(*parts):
    return hashlib.blake2b("\x1f".join(parts).encode(), digest_size=12).hexdigest()


# ================================================================
# Simulation
# ================================================================

WORDS = 64
BIASES = (0.5, 0.5, 0.25, 0.75, 0.05, 0.95, 0.01, 0.99)


def random_word(name):
    """Patterns of one leaf, drawn from its name, so that both netlists see the same."""
    seed = int.from_bytes(hashlib.blake2b(name.encode(), digest_size=8).digest(), "little")
    generator = numpy.random.default_rng(seed)
    bits = generator.random((WORDS, 64)) < numpy.repeat(BIASES, WORDS // len(BIASES))[:, None]
    return numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(WORDS)


class Simulator:
    """Values of every net under given patterns at the leaves, random by default."""

    def __init__(self, netlist, structure, functions, source=None, words=WORDS):
        self.netlist = netlist
        self.structure = structure
        self.functions = functions
        self.source = source or random_word
        self.ones = numpy.full(words, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = numpy.zeros(words, dtype=numpy.uint64)
        self.values = {}
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise SystemExit(f"netlist_patch: no Liberty function of {master} pin {pin}")
            self.compiled[key] = compile(expression, f"{master}/{pin}", "eval")
        return self.compiled[key]

    def leaf_name(self, net):
        """Name of the leaf that drives net, with its polarity, or None inside the logic."""
        if net.startswith("1'b"):
            return ("one" if net.endswith("1") else "zero"), False
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "zero", False
        if driver[0] == "port":
            return "port " + driver[1], False
        if driver[0] == "alias":
            return None, False
        name, pin = driver[1], driver[2]
        kind = kind_of(self.netlist.cells[name][0])
        if kind == "register":
            return "register " + register_key(name), pin != "QN"
        if kind == "gate":
            return "gate " + " ".join(sorted(self.structure.gates[name])), False
        if kind == "macro":
            return f"macro {name} {pin}", False
        if kind in ("one", "zero"):
            return kind, False
        return None, False

    def leaf(self, net):
        name, inverted = self.leaf_name(net)
        if name is None:
            return None
        if name in ("one", "zero"):
            return self.ones if name == "one" else self.zeros
        value = self.source(name)
        return ~value if inverted else value

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is None:
                driver = self.netlist.driver[current]
                if driver[0] == "alias":
                    inputs = [driver[1]]
                else:
                    inputs = self.structure.inputs_of(current)
                missing = [item for item in inputs if item not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                if driver[0] == "alias":
                    value = self.values[driver[1]]
                else:
                    master, pins = self.netlist.cells[driver[1]]
                    operands = {pin: (self.values[bit] if not bit.startswith("1'b") else self.leaf(bit))
                                for pin, bit in pins.items() if pin != driver[2]}
                    value = eval(self.function(master, driver[2]), {"__builtins__": {}}, operands)
                    if isinstance(value, int):
                        value = self.ones if value else self.zeros
            self.values[current] = value
            stack.pop()
        return self.values[net]

    def enable(self, net):
        """Clock enable of a register clocked from net: the product of its gates' enables."""
        value = self.ones
        for _ in range(64):
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return value
            if driver[0] == "alias":
                net = driver[1]
                continue
            master, pins = self.netlist.cells[driver[1]]
            if kind_of(master) == "gate":
                value = value & self.net(pins["ENA"])
                net = pins.get("CLK")
            elif function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                net = pins.get("A")
            else:
                return value
        return value

    def next_state(self, name):
        master, pins = self.netlist.cells[name]
        enable = self.enable(pins.get("CLK"))
        held = ~self.source("register " + register_key(name))
        return enable, (enable & self.net(pins["D"])) | (~enable & held)


# ================================================================
# Exact comparison
# ================================================================

class Graph:
    """And-inverter graph with structural hashing, written as AIGER for ABC."""

    def __init__(self):
        self.inputs = {}
        self.input_nodes = []
        self.ands = []
        self.table = {}
        self.kinds = [None]

    def input(self, name):
        literal = self.inputs.get(name)
        if literal is None:
            literal = 2 * len(self.kinds)
            self.kinds.append(("input", name))
            self.input_nodes.append(literal >> 1)
            self.inputs[name] = literal
        return Signal(self, literal)

    def conjunction(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0 or first == (second ^ 1):
            return 0
        if first == 1 or first == second:
            return second
        literal = self.table.get((first, second))
        if literal is None:
            literal = 2 * len(self.kinds)
            self.kinds.append(("and", first, second))
            self.ands.append(literal >> 1)
            self.table[(first, second)] = literal
        return literal

    def difference(self, first, second):
        both = self.conjunction(first, second)
        neither = self.conjunction(first ^ 1, second ^ 1)
        return self.conjunction(both ^ 1, neither ^ 1)

    def write(self, path, outputs):
        """Binary AIGER of the cones of the outputs, inputs first."""
        needed, stack = set(), [literal >> 1 for literal in outputs]
        while stack:
            node = stack.pop()
            if node == 0 or node in needed:
                continue
            needed.add(node)
            if self.kinds[node][0] == "and":
                stack += [self.kinds[node][1] >> 1, self.kinds[node][2] >> 1]
        number = {0: 0}
        inputs = [node for node in self.input_nodes if node in needed]
        ands = [node for node in self.ands if node in needed]
        for node in inputs + ands:
            number[node] = len(number)

        def renamed(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        body = bytearray()
        for node in ands:
            output = 2 * number[node]
            first, second = sorted((renamed(self.kinds[node][1]), renamed(self.kinds[node][2])), reverse=True)
            for delta in (output - first, first - second):
                while delta >= 0x80:
                    body.append((delta & 0x7F) | 0x80)
                    delta >>= 7
                body.append(delta)
        header = f"aig {len(number) - 1} {len(inputs)} 0 {len(outputs)} {len(ands)}\n"
        header += "".join(f"{renamed(literal)}\n" for literal in outputs)
        Path(path).write_bytes(header.encode() + bytes(body))


class Signal:
    __slots__ = ("graph", "literal")

    def __init__(self, graph, literal):
        self.graph = graph
        self.literal = literal

    def other(self, value):
        if isinstance(value, Signal):
            return value.literal
        return 1 if value else 0

    def __and__(self, value):
        return Signal(self.graph, self.graph.conjunction(self.literal, self.other(value)))

    def __or__(self, value):
        return Signal(self.graph, self.graph.conjunction(self.literal ^ 1, self.other(value) ^ 1) ^ 1)

    def __xor__(self, value):
        return Signal(self.graph, self.graph.difference(self.literal, self.other(value)))

    def __invert__(self):
        return Signal(self.graph, self.literal ^ 1)

    __rand__, __ror__, __rxor__ = __and__, __or__, __xor__


class Symbolic(Simulator):
    """Cone functions of one netlist over named leaves, for exact comparison."""

    def __init__(self, netlist, structure, functions, graph):
        super().__init__(netlist, structure, functions, graph.input, 1)
        self.ones = Signal(graph, 1)
        self.zeros = Signal(graph, 0)


def prove_equal(graph, questions, work, abc="yosys-abc"):
    """Keys of the question pairs whose two functions ABC proves equal.
    An output that SAT sweeping does not reduce to constant 0 counts as
    different, whatever the reason, so a limit hit is never a pass."""
    keys = [key for key, first, second in questions]
    outputs = [graph.difference(first.literal, second.literal) for _, first, second in questions]
    proved = {key for key, literal in zip(keys, outputs) if literal == 0}
    open_keys = [key for key, literal in zip(keys, outputs) if literal != 0]
    open_outputs = [literal for literal in outputs if literal != 0]
    if not open_outputs:
        return proved
    with tempfile.TemporaryDirectory(dir=work) as folder:
        miter, swept = Path(folder) / "miter.aig", Path(folder) / "swept.aig"
        graph.write(miter, open_outputs)
        script = f"&r {miter}; &fraig -x; &w {swept}"
        result = subprocess.run([abc, "-c", script], capture_output=True, text=True)
        if result.returncode != 0 or not swept.exists():
            raise SystemExit(f"netlist_patch: ABC failed on the miter\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(swept, "rb") as handle:
            words = handle.readline().split()
            if len(words) < 6 or words[0] != b"aig" or int(words[3]) != 0 or int(words[4]) != len(open_outputs):
                raise SystemExit(f"netlist_patch: ABC kept latches or lost outputs: {words}")
            for key in open_keys:
                if int(handle.readline()) == 0:
                    proved.add(key)
    return proved


# ================================================================
# Patch
# ================================================================

def build_patch(old, new, layout, functions, prefix, work):
    old_structure, new_structure = Structure(old), Structure(new)
    old_ends, new_ends = old_structure.endpoints(), new_structure.endpoints()
    new_simulator = Simulator(new, new_structure, functions)
    graph = Graph()
    old_symbolic = Symbolic(old, old_structure, functions, graph)
    new_symbolic = Symbolic(new, new_structure, functions, graph)

    old_registers = {register_key(n): n for n, (m, _) in old.cells.items() if kind_of(m) == "register"}
    new_registers = {register_key(n): n for n, (m, _) in new.cells.items() if kind_of(m) == "register"}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    problems = []
    figures = defaultdict(int)
    changed = []

    def clock_of(structure, name):
        source = structure.clock_source(structure.netlist.cells[name][1].get("CLK"))
        return ("gate", source[1]) if source[0] == "gate" else source

    # Registers kept: the same cone and gate, else a next state that
    # ABC proves equal, with register outputs, ports and macro outputs as
    # free inputs matched by name. A register whose enable changed takes
    # the new enable on its old gate, which only works where the whole
    # gate changes alike.
    enable_changes = defaultdict(list)
    # Endpoints that read a removed register change, whatever the proof
    # says, since their new cones cannot read it.
    readers, stack, seen = set(), [], set()
    for key in removed:
        stack += [net for pin, net in old.cells[old_registers[key]][1].items() if pin in ("Q", "QN")]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in old.outputs:
            readers.add(("port", net))
        for load in old.loads.get(net, []):
            if load[0] == "alias":
                stack.append(load[1])
                continue
            master, pins = old.cells[load[1]]
            if kind_of(master) == "logic":
                stack += [bit for pin, bit in pins.items()
                          if old.directions[master].get(pin.split("[")[0]) == "OUTPUT"]
            else:
                readers.add((load[1], load[2]))

    # Questions for ABC, all in one miter
    questions, candidates = [], []
    for key in sorted(set(old_registers) & set(new_registers)):
        old_name, new_name = old_registers[key], new_registers[key]
        old_d = old.cells[old_name][1].get("D")
        new_d = new.cells[new_name][1].get("D")
        old_clock, new_clock = clock_of(old_structure, old_name), clock_of(new_structure, new_name)
        same_gate = (old_clock[0] != "gate" and old_clock == new_clock) or (
            old_clock[0] == "gate" and new_clock[0] == "gate"
            and old_structure.gates[old_clock[1]] - set(removed) == new_structure.gates[new_clock[1]] - set(added)
            and old_structure.net(old.cells[old_clock[1]][1]["ENA"]) == new_structure.net(new.cells[new_clock[1]][1]["ENA"]))
        if same_gate and old_structure.net(old_d) == new_structure.net(new_d):
            figures["registers alike in structure"] += 1
            continue
        candidates.append((key, old_name, new_name, old_d, new_d, old_clock, new_clock))
        old_enable, old_next = old_symbolic.next_state(old_name)
        new_enable, new_next = new_symbolic.next_state(new_name)
        questions += [(("next", key), old_next, new_next), (("enable", key), old_enable, new_enable),
                      (("data", key), old_symbolic.net(old_d), new_symbolic.net(new_d)),
                      (("wider", key), new_enable & ~old_enable, new_symbolic.zeros)]
    ends = []
    for end, net in sorted(new_ends.items()):
        if end[0] not in ("macro", "port") or end not in old_ends:
            continue
        if old_structure.net(old_ends[end]) == new_structure.net(net):
            continue
        questions.append((("end", end), old_symbolic.net(old_ends[end]), new_symbolic.net(net)))
    proved = prove_equal(graph, questions, work)

    for key, old_name, new_name, old_d, new_d, old_clock, new_clock in candidates:
        forced_d = (old_name, "D") in readers
        forced_enable = old_clock[0] == "gate" and (old_clock[1], "ENA") in readers
        if not forced_d and not forced_enable and ("next", key) in proved:
            figures["registers alike by proof"] += 1
            continue
        if not forced_enable and ("enable", key) in proved:
            changed.append((("register", old_name), new_d, "changed"))
            continue
        enable_changes[old_clock[1] if old_clock[0] == "gate" else None].append((old_name, new_name, new_clock))

    # A gate whose registers all take one new enable gets that enable.
    # Any other register whose enable changed holds its value by logic:
    # D = enable ? new D : Q, on its old gate where that gate opens at
    # least whenever the new enable does, else on the ungated clock.
    holds, extra_roots, reclocks = [], [], []
    for gate, members in sorted(enable_changes.items(), key=lambda item: str(item[0])):
        gated = {old_registers[key] for key in old_structure.gates[gate] if key in old_registers} if gate else set()
        targets = {new_clock for _, _, new_clock in members}
        whole = gate is not None and {name for name, _, _ in members} == gated and len(targets) == 1 \
            and next(iter(targets))[0] == "gate"
        if not whole:
            for old_name, new_name, new_clock in members:
                port = old_structure.clock_source(old.cells[old_name][1].get("CLK"))
                if new_clock[0] == "gate":
                    gate_clock = new_structure.clock_source(new.cells[new_clock[1]][1].get("CLK"))
                    if gate_clock[0] != "port":
                        problems.append(f"clock enable of register {old_name} changed, behind more than one gate")
                        continue
                    enable_net = new.cells[new_clock[1]][1]["ENA"]
                    port = gate_clock
                elif new_clock[0] == "port":
                    enable_net = "1'b1"
                    port = new_clock
                else:
                    problems.append(f"clock enable of register {old_name} changed, and its new clock is not a gate")
                    continue
                if gate is None or ("wider", register_key(old_name)) not in proved:
                    reclocks.append((old_name, port[1]))
                new_d = new.cells[new_name][1]["D"]
                holds.append((old_name, enable_net, new_d))
                extra_roots += [net for net in (enable_net, new_d) if not net.startswith("1'b")]
                changed.append((("register", old_name), ("hold", old_name, "Y"), "held"))
            continue
        new_gate = targets.pop()[1]
        changed.append((("gate", gate), new.cells[new_gate][1]["ENA"], "changed"))
        for old_name, new_name, _ in members:
            new_d = new.cells[new_name][1]["D"]
            if (old_name, "D") in readers or ("data", register_key(old_name)) not in proved:
                changed.append((("register", old_name), new_d, "changed"))

    # Macro inputs and output ports
    for end, net in sorted(new_ends.items()):
        if end[0] not in ("macro", "port"):
            continue
        if end not in old_ends:
            problems.append(f"endpoint {' '.join(end)} is new")
            continue
        if (end[1:] if end[0] == "macro" else end) in readers:
            changed.append((end, net, "changed"))
        elif old_structure.net(old_ends[end]) == new_structure.net(net):
            figures[f"{end[0]} pins alike in structure"] += 1
        elif ("end", end) in proved:
            figures[f"{end[0]} pins alike by proof"] += 1
        else:
            changed.append((end, net, "changed"))

    for key in added:
        changed.append((("register", new_registers[key]), new.cells[new_registers[key]][1]["D"], "added"))

    # New cones of the changed endpoints, down to their leaves
    gate_of_new = {}
    for gate, gated in new_structure.gates.items():
        for old_name, old_gated in old_structure.gates.items():
            if old_gated - set(removed) == gated - set(added):
                gate_of_new[gate] = old_name
    # A cone net with the same structure as a net of the layout is taken
    # from that net. So is one whose value under random patterns an
    # existing net has, where ABC proves the two equal, so that only the
    # logic that really changed is copied. The layout's own netlist is
    # read, since its repairs can leave a gate's name on its complement.
    # The first walk copies every cone in full and gathers the pairs to
    # prove, the second stops at the proved ones.
    existing, alike = {}, {}
    if layout is not None:
        layout_structure = Structure(layout)
        layout_simulator = Simulator(layout, layout_structure, functions)
        layout_symbolic = Symbolic(layout, layout_structure, functions, graph)
        for net, driver in layout.driver.items():
            if driver[0] == "cell" and kind_of(layout.cells[driver[1]][0]) == "logic":
                existing.setdefault(layout_simulator.net(net).tobytes(), net)
                alike.setdefault(layout_structure.net(net), net)
    roots = {net for _, net, _ in changed if isinstance(net, str)}
    pending, taken = {}, set()
    for final in (False, True):
        cells, leaves, seen, tally, cone_problems = [], {}, set(), defaultdict(int), []
        stack = list(roots) + extra_roots
        for old_name, enable_net, _ in holds:
            leaves[("hold", old_name, "QN")] = ("register", old_name, "QN")
            if enable_net.startswith("1'b"):
                leaves[enable_net] = ("constant", enable_net[-1])
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            inner = net not in roots and not net.startswith("1'b") and new.driver.get(net, ("port",))[0] == "cell" \
                and kind_of(new.cells[new.driver[net][1]][0]) == "logic"
            if inner and new_structure.net(net) in alike:
                leaves[net] = ("net", alike[new_structure.net(net)])
                tally["cone nets taken from the start by structure"] += 1
                continue
            if inner:
                match = existing.get(new_simulator.net(net).tobytes())
                if match is not None and not final:
                    pending[net] = match
                elif match is not None and net in taken:
                    leaves[net] = ("net", match)
                    tally["cone nets taken from the start by proof"] += 1
                    continue
                elif match is not None:
                    tally["cone nets alike in simulation, not proved"] += 1
            if net.startswith("1'b"):
                leaves[net] = ("constant", net[-1])
                continue
            driver = new.driver.get(net)
            if driver is None:
                cone_problems.append(f"net {net} of a new cone has no driver")
                continue
            if driver[0] == "port":
                leaves[net] = ("port", driver[1])
                continue
            if driver[0] == "alias":
                cone_problems.append(f"net {net} of a new cone is an assign")
                continue
            name, pin = driver[1], driver[2]
            master, pins = new.cells[name]
            kind = kind_of(master)
            if kind == "register":
                key = register_key(name)
                leaves[net] = ("register", old_registers.get(key, new_registers[key]), pin)
            elif kind == "macro":
                leaves[net] = ("macro", name, pin)
            elif kind in ("one", "zero"):
                leaves[net] = ("constant", "1" if kind == "one" else "0")
            elif kind == "gate":
                if name not in gate_of_new:
                    cone_problems.append(f"new cone reads clock gate {name}, which matches no gate of the start")
                leaves[net] = ("gate", gate_of_new.get(name, name), pin)
            else:
                cells.append(name)
                stack.extend(bit for input_pin, bit in pins.items() if input_pin != pin)
        if not final and pending:
            taken = prove_equal(graph, [(net, new_symbolic.net(net), layout_symbolic.net(match))
                                        for net, match in sorted(pending.items())], work)
    problems += cone_problems
    for name, count in tally.items():
        figures[name] += count

    # Added registers join the clock of registers that share their source
    additions = []
    for key in added:
        name = new_registers[key]
        master, pins = new.cells[name]
        source = new_structure.clock_source(pins.get("CLK"))
        if source[0] == "port":
            additions.append((name, master, "port", [source[1]]))
            continue
        siblings = []
        if source[0] == "gate":
            siblings = sorted(old_registers[k] for k in new_structure.gates[source[1]] if k in old_registers)
        if not siblings:
            problems.append(f"added register {name} has no register of the start on its clock")
        additions.append((name, master, "gate", siblings))

    return {
        "changed": changed, "cells": sorted(set(cells)), "leaves": leaves, "added": additions,
        "holds": holds, "reclocks": reclocks,
        "removed": [old_registers[key] for key in removed], "problems": problems, "prefix": prefix,
        "old_registers": old_registers, "new_registers": new_registers, "figures": figures,
    }


def tcl(word):
    word = str(word)
    if word and re.fullmatch(r"[A-Za-z0-9_.:/\-=+]+", word):
        return word
    return "{" + word + "}"


def write_patch(patch, new, path):
    prefix = patch["prefix"]
    cell_names, net_names = {}, {}

    def unit(name):
        first = name.split(".")[0]
        return first + "." if first.startswith(("u_", "g_")) and "." in name else ""

    for index, name in enumerate(patch["cells"]):
        cell_names[name] = f"{unit(name)}{prefix}_{index}"
    counter = 0

    def net_name(net):
        nonlocal counter
        if net not in net_names:
            net_names[net] = f"{unit(net if isinstance(net, str) else net[1])}{prefix}_net_{counter}"
            counter += 1
        return net_names[net]

    lines = []
    for name in patch["removed"]:
        lines.append(f"remove_register {tcl(name)}")
    for name, master, source, siblings in patch["added"]:
        lines.append(f"add_register {tcl(name)} {master} {source} {{{' '.join(tcl(s) for s in siblings)}}}")
    for name, port in patch["reclocks"]:
        lines.append(f"reclock {tcl(name)} port {tcl(port)}")
    for net, leaf in sorted(patch["leaves"].items(), key=lambda item: str(item[0])):
        lines.append(f"leaf {tcl(net_name(net))} {' '.join(tcl(part) for part in leaf)}")

    # Hold logic: Y = enable & D | !enable & Q, with Q from the flop's QN
    for index, (name, enable, data) in enumerate(patch["holds"]):
        stem = f"{unit(name)}{prefix}_hold_{index}"
        value, low = ("hold", name, "Q"), ("hold", name, "enable_low")
        lines.append(f"cell {stem}_q INVx1_ASAP7_75t_L {{A {net_name(('hold', name, 'QN'))} Y {net_name(value)}}} {{}}")
        lines.append(f"cell {stem}_e INVx1_ASAP7_75t_L {{A {net_name(enable)} Y {net_name(low)}}} {{}}")
        lines.append(f"cell {stem}_y AO22x1_ASAP7_75t_L {{A1 {net_name(enable)} A2 {net_name(data)} "
                     f"B1 {net_name(low)} B2 {net_name(value)} Y {net_name(('hold', name, 'Y'))}}} {{}}")
    for name in patch["cells"]:
        master, pins = new.cells[name]
        connections = []
        for pin, bit in sorted(pins.items()):
            connections += [pin, net_name(bit)]
        lines.append(f"cell {tcl(cell_names[name])} {master} {{{' '.join(tcl(c) for c in connections)}}} {tcl(name)}")
    for end, net, state in patch["changed"]:
        words = list(end)
        lines.append(f"endpoint {' '.join(tcl(w) for w in words)} {tcl(net_name(net))}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_summary(patch, path):
    counts = defaultdict(int)
    for end, _, state in patch["changed"]:
        counts[(end[0], state)] += 1
    lines = ["Changed endpoints of the new netlist against the start", ""]
    lines.append(f"{'kind':<10} {'state':<8} {'count':>6}")
    for (kind, state), count in sorted(counts.items()):
        lines.append(f"{kind:<10} {state:<8} {count:>6}")
    for name, count in sorted(patch["figures"].items()):
        lines.append(f"{name:<32} {count:>6}")
    lines.append(f"{'cone cells':<19} {len(patch['cells']):>6}")
    lines.append(f"{'added registers':<19} {len(patch['added']):>6}")
    lines.append(f"{'removed registers':<19} {len(patch['removed']):>6}")
    lines.append("")
    for end, _, state in patch["changed"]:
        lines.append(f"endpoint {state:<8} {' '.join(map(str, end))}")
    for name in patch["removed"]:
        lines.append(f"register removed {name}")
    for problem in patch["problems"]:
        lines.append(f"not handled: {problem}")
    Path(path).write_text("\n".join(lines) + "\n")


def diff(arguments):
    directions = read_directions(arguments.lef)
    old = Netlist(arguments.old, arguments.top, directions)
    new = Netlist(arguments.new, arguments.top, directions)
    functions = read_functions(arguments.liberty)
    layout = Netlist(arguments.layout, arguments.top, directions) if arguments.layout else None
    patch = build_patch(old, new, layout, functions, arguments.prefix, Path(arguments.patch).parent)
    write_patch(patch, new, arguments.patch)
    write_summary(patch, arguments.summary)
    print(f"netlist_patch: {len(patch['changed'])} changed endpoints, {len(patch['cells'])} cone cells, "
          f"{len(patch['added'])} registers added, {len(patch['removed'])} removed")
    for problem in patch["problems"]:
        print(f"netlist_patch: not handled: {problem}", file=sys.stderr)
    return 1 if patch["problems"] else 0


# ================================================================
# Layout comparison
# ================================================================

def read_def(path):
    components, wiring = {}, {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                if section == "NETS" and current:
                    wiring[current] = hash("".join(text))
                section, current = None, None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                words = stripped.split()
                place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
                components[words[1]] = (words[2], place.groups()[1:] if place else None)
            elif section == "NETS":
                if stripped.startswith("- "):
                    if current:
                        wiring[current] = hash("".join(text))
                    current = stripped.split()[1]
                    text = []
                elif "ROUTED" in stripped or stripped.startswith("NEW") or text:
                    text.append(stripped)
    return components, wiring


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


def report(arguments):
    start_dir, eco_dir = Path(arguments.start), Path(arguments.eco)
    start, start_wiring = read_def(start_dir / "6_final.def")
    final, final_wiring = read_def(eco_dir / "6_final.def")
    fill = re.compile(arguments.fill)
    layout = defaultdict(int)
    for name, (master, place) in final.items():
        if fill.match(master):
            continue
        if name not in start:
            layout["cells_added"] += 1
        elif start[name][0] != master:
            layout["cells_resized"] += 1
        elif start[name][1] != place:
            layout["cells_moved"] += 1
    removed = []
    for name, (master, place) in start.items():
        if not fill.match(master) and name not in final:
            layout["cells_removed"] += 1
            removed.append(name)
    for net, wires in final_wiring.items():
        if start_wiring.get(net) != wires:
            layout["nets_rerouted"] += 1

    patch = read_figures(eco_dir / "function_report.txt")
    before = read_figures(start_dir / "eco_summary.txt")
    after = read_figures(eco_dir / arguments.summary)
    lines = ["Functional ECO on the release database", ""]
    lines.append("Endpoints and cones")
    lines.append("")
    endpoints = (eco_dir / "endpoints.txt").read_text().splitlines()
    lines += ["    " + line for line in endpoints[2:] if line]
    lines += ["", "Cells and wires, patch stage and final layout against the start (fill left out)", ""]
    lines.append(f"    {'figure':<20} {'patch':>8} {'final':>8}")
    for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        lines.append(f"    {name:<20} {patch.get(name, '-'):>8} {layout[name]:>8}")
    lines += ["", "Timing in ps, release database against the ECO database", ""]
    lines.append(f"    {'figure':<20} {'release':>8} {'patched':>8} {'final':>8}")
    patched = read_figures(eco_dir / "route_summary.txt")
    for name in ("setup/func/SS", "hold/func/FF", "setup_tns", "hold_tns", "router_violations", "unrouted"):
        lines.append(f"    {name:<20} {before.get(name, '-'):>8} {patched.get(name, '-'):>8} {after.get(name, '-'):>8}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # The cells of the start that the ECO removed, for the frozen table.
    # A bus bracket is matched by '?', since the names keep the layout's
    # escapes and a bracket would open a class in the pattern.
    patterns = sorted({re.sub(r"\\[\[\]]", "??", name) for name in removed})
    section = ["[frozen]", f'start  = "{arguments.start_file}"',
               'keep   = ["pins", "pin_order", "outline", "placement"]',
               "except = ["] + [f"    '{pattern}'," for pattern in patterns] + [
               "]", 'reason = "cells of the old cones that the functional ECO replaced"']
    Path(arguments.frozen).write_text("\n".join(section) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Functional patch between two synthesized netlists.")
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("diff", help="changed endpoints and their new cones")
    patch.add_argument("--old", required=True)
    patch.add_argument("--new", required=True)
    patch.add_argument("--top", required=True)
    patch.add_argument("--lef", nargs="+", required=True)
    patch.add_argument("--liberty", nargs="+", required=True)
    patch.add_argument("--layout", help="netlist of the start layout, for nets that can be reused")
    patch.add_argument("--prefix", default="eco")
    patch.add_argument("--patch", required=True)
    patch.add_argument("--summary", required=True)
    layout = commands.add_parser("report", help="the ECO's cells, wires and timing against the start")
    layout.add_argument("--start", required=True, help="PNR folder of the start")
    layout.add_argument("--eco", required=True, help="PNR folder of the ECO")
    layout.add_argument("--fill", default=r"^(FILLER|DECAP|TAPCELL)")
    layout.add_argument("--output", required=True)
    layout.add_argument("--frozen", required=True, help="frozen table with the removed cells")
    layout.add_argument("--start-file", required=True, help="start layout as the frozen table names it")
    layout.add_argument("--summary", default="eco_summary.txt", help="figures of the last ECO round in the ECO folder")
    arguments = parser.parse_args()
    return diff(arguments) if arguments.command == "diff" else report(arguments)


if __name__ == "__main__":
    sys.exit(main())

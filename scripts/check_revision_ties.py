#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_revision_ties.py : revision tie pairs behind the ID register
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BITS = 16
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage()
        print(f"FAIL: {message}")
        sys.exit(1)


# ================================================================
# Library
# ================================================================

class Library:
    """Pin directions, clock pins, tie classes and sizes from LEF."""

    def __init__(self, lef_files):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.clocked = set()
        self.blocks = set()
        self.kind = {}
        self.width = {}
        for path in lef_files:
            self.read(path)

    def read(self, path):
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        master = pin = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master, pin = words[1], None
                self.kind.setdefault(master, "")
            elif words[0] == "SIZE" and master and len(words) >= 4:
                self.width[master] = float(words[1])
            elif words[0] == "CLASS" and master and pin is None:
                if words[1:3] == ["CORE", "TIEHIGH"]:
                    self.kind[master] = "high"
                elif words[1:3] == ["CORE", "TIELOW"]:
                    self.kind[master] = "low"
                elif words[1] in ("BLOCK", "PAD", "RING"):
                    self.blocks.add(master)
            elif words[0] == "PIN" and master and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                (self.outputs if words[1] == "OUTPUT" else self.inputs)[master].add(pin)
            elif words[0] == "USE" and master and pin and words[1] == "CLOCK":
                self.clocked.add(master)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == master:
                    master = pin = None
                elif words[1] == pin:
                    pin = None

    def known(self, master):
        return master in self.kind

    def stops(self, master):
        """Registers, latches, clock gates and macros end the walk from a tie."""
        return master in self.clocked or master in self.blocks


# ================================================================
# Netlist
# ================================================================

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: instances with their pin connections."""

    def __init__(self, path, top):
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        self.path = path
        self.masters = {}
        self.pins = {}
        self.aliases = {}
        self.modules = set()
        found = self.parse(tokens(text), top)
        if not found:
            raise CheckError(f"{path}: no module {top}")
        if inner := sorted(set(self.masters.values()) & self.modules):
            raise CheckError(f"{path}: not flat, {top} instantiates module {inner[0]}")
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)

    def parse(self, words, top):
        position = 0
        found = False
        while position < len(words):
            if words[position] != "module":
                raise CheckError(f"{self.path}: '{words[position]}' outside a module")
            name = plain(words[position + 1])
            self.modules.add(name)
            try:
                end = words.index("endmodule", position)
            except ValueError:
                raise CheckError(f"{self.path}: module {name} has no endmodule")
            if name == top:
                self.parse_body(words[position + 2:end])
                found = True
            position = end + 1
        return found

    def parse_body(self, words):
        statements = []
        current = []
        for word in words:
            current.append(word)
            if word == ";":
                statements.append(current)
                current = []
        if current:
            raise CheckError(f"{self.path}: statement without ';' near '{' '.join(current[:6])}'")
        for statement in statements[1:]:
            head = statement[0]
            if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                continue
            try:
                if head == "assign":
                    self.parse_assign(statement)
                else:
                    self.parse_instance(statement)
            except (IndexError, ValueError):
                raise CheckError(f"{self.path}: cannot read '{' '.join(statement[:8])}'")

    def expression(self, words, where):
        """A net, a bit of a bus, a constant, or nothing."""
        if not words:
            return None
        if len(words) == 1 and CONSTANT.match(words[0]):
            return words[0]
        if len(words) == 1 and re.match(r"[A-Za-z_\\]", words[0]):
            return plain(words[0])
        if len(words) == 4 and words[1] == "[" and words[2].isdigit() and words[3] == "]":
            return f"{plain(words[0])}[{words[2]}]"
        raise CheckError(f"{self.path}: cannot read '{' '.join(words)}' in {where}")

    def concatenation(self, words, where):
        parts = []
        current = []
        for word in words + [","]:
            if word == ",":
                parts.append(self.expression(current, where))
                current = []
            else:
                current.append(word)
        return parts

    def parse_assign(self, statement):
        if "=" not in statement:
            raise CheckError(f"{self.path}: cannot read '{' '.join(statement[:8])}'")
        equal = statement.index("=")
        left = self.expression(statement[1:equal], "assign")
        right = self.expression(statement[equal + 1:-1], "assign")
        self.aliases[left] = right

    def parse_instance(self, statement):
        master = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                if depth == 0:
                    break
            position += 1
        name = plain(statement[position])
        if statement[position + 1] != "(" or statement[-2:] != [")", ";"]:
            raise CheckError(f"{self.path}: cannot read instance {name} of {master}")
        connections = {}
        body = statement[position + 2:-2]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise CheckError(f"{self.path}: instance {name}: connections must go by pin name")
            pin = body[index + 1]
            close = body.index(")", index + 3)
            value = body[index + 3:close]
            where = f"pin {pin} of {name}"
            if value[:1] == ["{"] and value[-1:] == ["}"]:
                parts = self.concatenation(value[1:-1], where)
                for offset, part in enumerate(parts):
                    connections[f"{pin}[{len(parts) - 1 - offset}]"] = part
            else:
                connections[pin] = self.expression(value, where)
            index = close + 1
        if name in self.masters:
            raise CheckError(f"{self.path}: two instances named {name}")
        self.masters[name] = master
        self.pins[name] = connections

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self, library):
        unknown = sorted({master for master in self.masters.values() if not library.known(master)})
        for name, connections in self.pins.items():
            master = self.masters[name]
            for pin, net in connections.items():
                if pin not in library.outputs[master] and pin not in library.inputs[master] and library.known(master):
                    raise CheckError(f"{self.path}: {name} connects pin {pin}, which {master} does not have")
                if net is None:
                    continue
                net = self.resolve(net)
                connections[pin] = net
                if pin in library.outputs[master]:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
        return unknown


# ================================================================
# Checks
# ================================================================

def release_value(arguments):
    if arguments.release is not None:
        return int(arguments.release, 0)
    try:
        text = Path(arguments.package).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {arguments.package}: {error}")
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.findall(r"localparam\s+logic\s*\[15:0\]\s*RELEASE\s*=\s*16'h([0-9a-fA-F_]{1,5})\s*;", text)
    if len(found) != 1:
        raise CheckError(f"{arguments.package}: {len(found)} RELEASE constants of 16 bits, one expected")
    return int(found[0].replace("_", ""), 16)


def walk(netlist, library, net, register, pin):
    """Registers and other stops that the net reaches through logic alone."""
    reached = set()
    seen_nets = {net}
    seen_cells = set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for cell, load_pin in netlist.loads[current]:
            master = netlist.masters[cell]
            if cell == register and load_pin == pin:
                reached.add((cell, load_pin))
                continue
            if library.stops(master):
                reached.add((cell, load_pin))
                continue
            if cell in seen_cells:
                continue
            seen_cells.add(cell)
            for output in library.outputs[master]:
                following = netlist.pins[cell].get(output)
                if following and following not in seen_nets and not CONSTANT.match(following):
                    seen_nets.add(following)
                    frontier.append(following)
    return reached, len(seen_cells)


def register_of(netlist, prefix, bit):
    exact = f"{prefix}[{bit}]"
    return [name for name in netlist.masters if name == exact or name.startswith(exact + "$")]


def check_netlist(netlist, library, arguments, release, failures, rows):
    register_pin = arguments.register_pin
    for bit in range(BITS):
        expected = (release >> bit) & 1
        pair = f"{arguments.pair}[{bit}]"
        cells = {role: f"{pair}.u_{role}" for role in ("high", "low")}
        present = {role: name for role, name in cells.items() if name in netlist.masters}
        if len(present) < 2:
            missing = ", ".join(f"u_{role}" for role in cells if role not in present)
            failures.append(f"bit {bit}: no tie cell {missing} of pair {pair}; the pair is incomplete")
            continue
        wrong = [f"{name} is a {netlist.masters[name]}, not a tie-{role} cell" for role, name in cells.items()
                 if library.kind.get(netlist.masters[name]) != role]
        if wrong:
            failures.append(f"bit {bit}: {'; '.join(wrong)}")
            continue

        outputs = {}
        for role, name in cells.items():
            pins = list(library.outputs[netlist.masters[name]])
            net = netlist.pins[name].get(pins[0]) if len(pins) == 1 else None
            outputs[role] = net if net and netlist.loads.get(net) else None
        used = [role for role, net in outputs.items() if net]
        if len(used) != 1:
            text = "neither tie drives a load" if not used else "both ties drive loads"
            failures.append(f"bit {bit}: {text} in pair {pair}, so the read mux does not take the bit from one tie")
            continue
        role = used[0]
        net = outputs[role]
        value = 1 if role == "high" else 0
        if len(netlist.drivers[net]) != 1:
            failures.append(f"bit {bit}: net {net} of {cells[role]} has {len(netlist.drivers[net])} drivers")
            continue
        if value != expected:
            failures.append(f"bit {bit}: reads {value} from {cells[role]}, release 0x{release:04x} needs {expected}")

        registers = register_of(netlist, arguments.register, bit)
        if len(registers) != 1:
            failures.append(f"bit {bit}: {len(registers)} registers named {arguments.register}[{bit}], one expected")
            continue
        reached, through = walk(netlist, library, net, registers[0], register_pin)
        if (registers[0], register_pin) not in reached:
            failures.append(f"bit {bit}: net {net} does not reach {registers[0]}/{register_pin} through logic")
            continue
        others = sorted(f"{cell}/{pin}" for cell, pin in reached if (cell, pin) != (registers[0], register_pin))
        if others:
            failures.append(f"bit {bit}: net {net} also reaches {others[0]}"
                            + (f" and {len(others) - 1} more" if len(others) > 1 else ""))
            continue
        loads = netlist.loads[net]
        rows.append((bit, value, cells[role], net, len(loads), through, f"{registers[0]}/{register_pin}"))


def check_constants(netlist, arguments, failures):
    """Synthesis ties constants with cells, so a constant on a pin of the node is a folded ID bit."""
    node = arguments.register.rsplit(".", 1)[0] + "."
    tied = sorted(f"{name}/{pin}" for name, connections in netlist.pins.items() if name.startswith(node)
                  for pin, net in connections.items() if net and CONSTANT.match(net))
    if tied:
        failures.append(f"{node[:-1]}: {len(tied)} cell inputs take a constant instead of a tie net, such as {tied[0]}")


# ================================================================
# Placement
# ================================================================

def read_components(path, wanted):
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    units = None
    step = set()
    places = {}
    inside = False
    statement = ""
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW" and "STEP" in words:
                step.add(int(words[words.index("STEP") + 1]))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parts = statement.split()
                    statement = ""
                    if parts[0] != "-":
                        raise CheckError(f"{path}: cannot read component line '{' '.join(parts[:6])}'")
                    name = parts[1].replace("\\", "")
                    if name not in wanted:
                        continue
                    status = next((word for word in ("PLACED", "FIXED", "COVER") if word in parts), None)
                    if status is None:
                        places[name] = (parts[2], None, None, None)
                        continue
                    at = parts.index(status)
                    places[name] = (parts[2], int(parts[at + 2]), int(parts[at + 3]), parts[at + 5])
    if units is None or len(step) != 1:
        raise CheckError(f"{path}: no DISTANCE MICRONS units or no single row step ({sorted(step)})")
    return units, step.pop(), places


def check_placement(arguments, library, failures, rows):
    names = {f"{arguments.pair}[{bit}].u_{role}" for bit in range(BITS) for role in ("high", "low")}
    units, site, places = read_components(arguments.def_file, names)
    for bit in range(BITS):
        pair = [places.get(f"{arguments.pair}[{bit}].u_{role}") for role in ("high", "low")]
        if None in pair:
            failures.append(f"bit {bit}: pair {arguments.pair}[{bit}] is not complete in {arguments.def_file}")
            continue
        if any(place[1] is None for place in pair):
            failures.append(f"bit {bit}: pair {arguments.pair}[{bit}] is not placed")
            continue
        if pair[0][2] != pair[1][2]:
            failures.append(f"bit {bit}: the ties of {arguments.pair}[{bit}] are in different rows "
                            f"(y {pair[0][2] / units:.3f} and {pair[1][2] / units:.3f} um)")
            continue
        left, right = sorted(pair, key=lambda place: place[1])
        if left[0] not in library.width:
            raise CheckError(f"no LEF size for {left[0]}")
        gap = right[1] - left[1] - round(library.width[left[0]] * units)
        if gap not in (0, site):
            failures.append(f"bit {bit}: the ties of {arguments.pair}[{bit}] are {gap / units:.3f} um apart in their row, "
                            f"abutting or one site ({site / units:.3f} um) allowed")
            continue
        rows.append((bit, left[1] / units, left[2] / units, gap // site))


# ================================================================
# Main
# ================================================================

def main():
    parser = Arguments(description="Checks the tie pairs of the release number in the ID register.")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the ties of each pair side by side")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--package", default="rtl/release_pkg.sv")
    parser.add_argument("--release", help="expected release value, instead of the package's")
    parser.add_argument("--top", default="bunburia_ftl")
    parser.add_argument("--pair", default="u_ring_node.u_revision.g_bit")
    parser.add_argument("--register", default="u_ring_node.ring_out_data")
    parser.add_argument("--register-pin", default="D")
    arguments = parser.parse_args()

    failures = []
    rows = []
    placed = []
    try:
        release = release_value(arguments)
        library = Library(arguments.lef)
        netlist = Netlist(arguments.netlist, arguments.top)
        unknown = netlist.connect(library)
        if unknown:
            raise CheckError(f"{len(unknown)} cells of the netlist have no LEF, such as {unknown[0]}")
        check_netlist(netlist, library, arguments, release, failures, rows)
        check_constants(netlist, arguments, failures)
        if arguments.def_file:
            check_placement(arguments, library, failures, placed)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        return 1

    print(f"revision ties: {arguments.netlist}, release 0x{release:04x} "
          f"(release {release >> 12}.{(release >> 8) & 0xF}, metal revision {release & 0xFF})")
    print(f"{'bit':>3}  {'value':>5}  {'tie':<42} {'net':<30} {'loads':>5}  {'cells':>5}  register")
    for bit, value, tie, net, loads, through, register in rows:
        print(f"{bit:>3}  {value:>5}  {tie:<42} {net:<30} {loads:>5}  {through:>5}  {register}")
    if placed:
        print(f"pairs side by side in {arguments.def_file}:")
        for bit, x, y, sites in placed:
            print(f"{bit:>3}  x {x:9.3f}  y {y:9.3f}  gap {sites} site{'s' if sites != 1 else ''}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: 16 tie pairs complete, every ID bit from its own pair into its read register"
          + (", every pair side by side" if arguments.def_file else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())

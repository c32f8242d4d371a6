#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_sim.py : scan shift test of every chain
# ----------------------------------------------------------------

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 10
TOP = "bunburia_ftl"

# Pattern shifted after the flush: 0011 0101 twice, a walking one, a walking zero
PATTERN = "0011010100110101" + "1" + "0" * 15 + "0" + "1" * 15


class ScanError(Exception):
    pass


# ================================================================
# Chain file
# ================================================================

def read_chains(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ScanError(f"cannot read chain file {path}: {error}")
    chains = []
    current = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.strip())
        if header:
            index, clock, length = int(header[1]), header[2], int(header[3])
            if index != len(chains):
                raise ScanError(f"{path}:{number}: chain {index} out of order")
            current = {"index": index, "clock": clock, "length": length, "flops": []}
            chains.append(current)
        elif line.startswith(" ") and current is not None:
            current["flops"].append(line.strip().replace("\\", ""))
        else:
            raise ScanError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not chains:
        raise ScanError(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ScanError(f"chain {chain['index']} lists {len(chain['flops'])} flops "
                            f"but its header says {chain['length']}")
    return chains


# ================================================================
# Netlist
# ================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ScanError(f"cannot read netlist {path}: {error}")
    header = re.search(rf"^module\s+{TOP}\b", text, re.M)
    if not header:
        raise ScanError(f"{path}: no module {TOP}")
    return text


def top_ports(text):
    ports = []
    for direction, msb, lsb, name in PORT.findall(text):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        raise ScanError("netlist has no port declarations")
    return ports


UNCONNECTED = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\S+\s*\(\s*\)\s*;", re.M)


def unconnected_masters(text):
    """Masters that appear only without connections, such as fill and taps."""
    empty = set(UNCONNECTED.findall(text))
    connected = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\S+\s*\(\s*\.", text, re.M))
    return empty - connected


def instances(text):
    found = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        found[name.lstrip("\\")] = master
    return found


# ================================================================
# Liberty
# ================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+\'\[\]]+|[(){}:;,]')


def open_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text, wanted):
    """Raw text of each wanted cell group, found by brace matching."""
    blocks = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match[1]
        if name not in wanted or name in blocks:
            continue
        depth = 0
        for position in range(match.end() - 1, len(text)):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    blocks[name] = text[match.end():position]
                    break
    return blocks


def parse_group(tokens, position):
    """Statements up to the closing brace: (kind, args, value or body)."""
    body = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return body, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            # The semicolon after a simple attribute is optional in Liberty.
            body.append((name, None, tokens[position + 1].strip('"')))
            position += 2
            if tokens[position] == ";":
                position += 1
        elif tokens[position] == "(":
            args = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                inner, position = parse_group(tokens, position + 1)
                body.append((name, args, inner))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                body.append((name, args, None))
        else:
            raise ScanError(f"Liberty: unexpected token {tokens[position]!r} after {name}")
    return body, position


def parse_cell(block):
    text = re.sub(r"/\*.*?\*/", " ", block, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    body, _ = parse_group(tokens + ["}"], 0)
    return body


def attribute(body, key):
    for name, args, value in body:
        if name == key and args is None:
            return value
    return None


# ================================================================
# Boolean functions
# ================================================================

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def to_verilog(function):
    """Liberty function text as a Verilog expression."""
    tokens = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ScanError(f"cannot read function {function!r}")
        tokens.append(match[1])
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(~{primary()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ScanError(f"unbalanced function {function!r}")
            result = f"({result})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ScanError(f"cannot read function {function!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {primary()}"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"{result} ^ {conjunction()}"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {exclusive()}"
        return result

    expression = disjunction()
    if peek() is not None:
        raise ScanError(f"cannot read function {function!r}")
    return expression


# ================================================================
# Cell models
# ================================================================

def cell_model(name, body):
    pins = [(pin_name, pin_body) for kind, args, pin_body in body if kind == "pin"
            for pin_name in args]
    directions = {pin: attribute(pin_body, "direction") for pin, pin_body in pins}
    inputs = [pin for pin, direction in directions.items() if direction == "input"]
    outputs = [pin for pin, direction in directions.items() if direction == "output"]
    lines = [f"module {name} ("]
    ports = [f"    input  logic {pin}" for pin in inputs] + [f"    output logic {pin}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    groups = {kind: (args, group) for kind, args, group in body if group is not None and kind != "pin"}
    if "statetable" in groups:
        lines += gate_model(name, body, pins)
    elif "ff" in groups:
        lines += flop_model(name, groups["ff"])
    elif "latch" in groups or "ff_bank" in groups or "latch_bank" in groups:
        raise ScanError(f"{name}: no model for its latch or bank")

    for pin, pin_body in pins:
        if directions[pin] != "output":
            continue
        function = attribute(pin_body, "function")
        if function is None and "statetable" in groups:
            continue
        if function is None:
            raise ScanError(f"{name}: output {pin} has no function")
        lines.append(f"    assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def flop_model(name, ff):
    (state, complement), group = ff
    for key in ("clear", "preset", "clear_preset_var1"):
        if attribute(group, key) is not None:
            raise ScanError(f"{name}: no model for an asynchronous {key}")
    clock = attribute(group, "clocked_on").strip()
    next_state = to_verilog(attribute(group, "next_state"))
    edge = "posedge"
    inverted = re.fullmatch(r"\(?\s*!\s*(\w+)\s*\)?", clock)
    if inverted:
        edge, clock = "negedge", inverted[1]
    elif not re.fullmatch(r"\(?\s*\w+\s*\)?", clock):
        raise ScanError(f"{name}: clock {clock!r} is not a single pin")
    clock = clock.strip("() ")
    return [f"    logic {state};",
            f"    logic {complement};",
            f"    assign {complement} = ~{state};",
            f"    always @({edge} {clock})",
            f"        {state} <= {next_state};"]


def gate_model(name, body, pins):
    """Clock gate cells, the only statetable cells a netlist may hold."""
    if attribute(body, "clock_gating_integrated_cell") != "latch_posedge_precontrol":
        raise ScanError(f"{name}: no model for its state table")
    roles = {}
    for pin, pin_body in pins:
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                     "clock_gate_test_pin", "clock_gate_out_pin"):
            if attribute(pin_body, role) == "true":
                roles[role] = pin
    if len(roles) != 4:
        raise ScanError(f"{name}: clock gate pins not all marked")
    clock = roles["clock_gate_clock_pin"]
    # Blocking assignments keep the latch and the gated clock in the active
    # region, so gated flops sample in the same step as ungated ones.
    return ["    logic enable_latched;",
            "    always_latch begin",
            f"        if (!{clock})",
            f"            enable_latched = {roles['clock_gate_enable_pin']} | {roles['clock_gate_test_pin']};",
            "    end",
            f"    assign {roles['clock_gate_out_pin']} = {clock} & enable_latched;"]


def write_models(masters, liberty_files, given, empty, output):
    """Writes the models and returns the flop masters and those with a scan input."""
    needed = set(masters) - given
    models = {name: f"module {name} ();\nendmodule\n" for name in needed & empty}
    flops = set()
    scan_flops = set()
    for path in liberty_files:
        try:
            text = open_text(path)
        except OSError as error:
            raise ScanError(f"cannot read Liberty file {path}: {error}")
        for name, block in cell_blocks(text, needed - set(models)).items():
            body = parse_cell(block)
            models[name] = cell_model(name, body)
            if any(kind == "ff" for kind, args, group in body):
                flops.add(name)
                if any(kind == "pin" and "SI" in args for kind, args, group in body):
                    scan_flops.add(name)
    missing = sorted(needed - set(models))
    if missing:
        raise ScanError(f"no Liberty cell for {', '.join(missing[:8])}")
    banner = "// " + "-" * 64
    with open(output, "w") as handle:
        handle.write(f"{banner}\n// cells.v : cell models from Liberty functions\n{banner}\n\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(models):
            handle.write(models[name] + "\n")
    return len(models), flops, scan_flops


def declared_modules(paths):
    names = set()
    for path in paths:
        try:
            names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
        except OSError as error:
            raise ScanError(f"cannot read model {path}: {error}")
    return names


# ================================================================
# Stimulus and testbench
# ================================================================

def stimulus(chains):
    flush = max(chain["length"] for chain in chains)
    cycles = 2 * flush + len(PATTERN) + 8
    columns = []
    for chain in chains:
        bits = "0" * flush + PATTERN
        columns.append(bits + "0" * (cycles - len(bits)))
    return cycles, columns


def write_bench(ports, chains, cycles, columns, directory):
    chain_count = len(chains)
    widths = {name: width for direction, name, width in ports}
    if widths.get("scan_in") != chain_count or widths.get("scan_out") != chain_count:
        raise ScanError(f"netlist scan ports are {widths.get('scan_in')} and {widths.get('scan_out')} "
                        f"bits wide, the chain file has {chain_count} chains")

    # Row t holds scan_in for cycle t, bit k for chain k.
    with open(directory / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(columns[chain][cycle] for chain in reversed(range(chain_count))) + "\n")

    held = {"scan_en": "1'b1", "scan_mode": "1'b1", "core_rst_n": "1'b1", "ring_rst_n": "1'b1"}
    clocks = {chain["clock"] for chain in chains}
    declarations = []
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"    logic {vector}{name};")
        connections.append(f"        .{name} ({name})")
    settings = []
    for direction, name, width in ports:
        if direction != "input" or name == "scan_in":
            continue
        value = "1'b0" if name in clocks else held.get(name, "'0")
        settings.append(f"        {name} = {value};")
    rising = " ".join(f"{clock} = 1'b1;" for clock in sorted(clocks))
    falling = " ".join(f"{clock} = 1'b0;" for clock in sorted(clocks))
    half = SHIFT_PERIOD_NS // 2

    banner = "// " + "-" * 64
    text = f"""{banner}
// scan_tb.sv : shift through every scan chain
{banner}

`timescale 1ns/1ps

module scan_tb;

{chr(10).join(declarations)}

    logic [{chain_count - 1}:0] stimulus [0:{cycles - 1}];

    {TOP} dut (
{("," + chr(10)).join(connections)}
    );

    // scan_out is sampled just before each rising edge, so line t shows
    // what the chains hold after t shift clocks.
    initial begin
{chr(10).join(settings)}
        $readmemb("stimulus.mem", stimulus);
        for (int cycle = 0; cycle < {cycles}; cycle++) begin
            scan_in = stimulus[cycle];
            #{half - 1};
            $display("shift %0d %b", cycle, scan_out);
            #1;
            {rising}
            #{half};
            {falling}
        end
        $display("shift done %0d", {cycles});
        $finish;
    end

endmodule
"""
    (directory / "scan_tb.sv").write_text(text)


# ================================================================
# Commands
# ================================================================

def prepare(arguments):
    directory = Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    text = read_netlist(arguments.netlist)
    cells = instances(text)

    chained = set()
    for chain in chains:
        for flop in chain["flops"]:
            if flop not in cells:
                raise ScanError(f"chain {chain['index']}: {flop} is not in the netlist")
            if flop in chained:
                raise ScanError(f"chain {chain['index']}: {flop} is listed twice")
            chained.add(flop)

    given = declared_modules(arguments.model)
    count, flops, scan_flops = write_models(set(cells.values()), arguments.liberty, given,
                                            unconnected_masters(text), directory / "cells.v")

    # Every scan flop of the netlist must sit in a chain.
    for flop in sorted(chained):
        if cells[flop] not in scan_flops:
            raise ScanError(f"{flop} is in a chain but is a {cells[flop]}")
    unchained = sorted(name for name, master in cells.items() if master in scan_flops and name not in chained)
    spare = re.compile(arguments.spares) if arguments.spares else None
    spares = [name for name in unchained if spare and spare.search(name)]
    unchained = [name for name in unchained if name not in spares]
    if unchained:
        raise ScanError(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    print(f"scan_sim: {len(spares)} unused spare scan flops stay out of the chains")
    plain = sum(master in flops and master not in scan_flops for master in cells.values())
    print(f"scan_sim: {plain} flops without scan input stay out of the chains")
    cycles, columns = stimulus(chains)
    write_bench(top_ports(text), chains, cycles, columns, directory)
    (directory / "expected.json").write_text(json.dumps(
        {"cycles": cycles, "columns": columns,
         "lengths": [chain["length"] for chain in chains]}))
    files = [str(Path(arguments.netlist).resolve()), str((directory / "cells.v").resolve())]
    files += [str(Path(model).resolve()) for model in arguments.model]
    files.append(str((directory / "scan_tb.sv").resolve()))
    (directory / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan_sim: {len(chains)} chains, {sum(c['length'] for c in chains)} flops, "
          f"{count} cell models, {cycles} shift cycles")


def best_fit(observed, column, cycles):
    """Delay and inversion under which the observed stream fits the input."""
    for delay in range(1, cycles - len(PATTERN)):
        for inversion in (0, 1):
            if all(observed[t] == str(int(column[t - delay]) ^ inversion) for t in range(delay, cycles)):
                return delay, inversion
    return None


def check(arguments):
    chains = read_chains(arguments.chains)
    directory = Path(arguments.out)
    try:
        expected = json.loads((directory / "expected.json").read_text())
        log = Path(arguments.log).read_text()
    except (OSError, ValueError) as error:
        raise ScanError(f"cannot read the prepared run: {error}")
    cycles, columns = expected["cycles"], expected["columns"]
    if expected["lengths"] != [chain["length"] for chain in chains]:
        raise ScanError("chain file changed since the run was prepared")

    rows = {}
    for cycle, bits in re.findall(r"^shift (\d+) ([01xzXZ]+)$", log, re.M):
        rows[int(cycle)] = bits.lower()
    if f"shift done {cycles}" not in log or sorted(rows) != list(range(cycles)):
        raise ScanError(f"simulation log holds {len(rows)} of {cycles} shift lines")
    width = len(chains)
    if any(len(bits) != width for bits in rows.values()):
        raise ScanError("scan_out width in the log differs from the chain count")

    failures = 0
    for chain in chains:
        index, length = chain["index"], chain["length"]
        observed = [rows[t][width - 1 - index] for t in range(cycles)]
        inversion = length % 2
        column = columns[index]
        wrong = [t for t in range(length, cycles) if observed[t] != str(int(column[t - length]) ^ inversion)]
        if not wrong:
            print(f"chain {index:2d} {chain['clock']:9s} {length:5d} flops  "
                  f"{'inverting' if inversion else 'true':9s}  pass")
            continue
        failures += 1
        fit = best_fit(observed, column, cycles)
        if fit is None:
            found = "no delay and polarity fits the output"
        else:
            delay, seen = fit
            found = f"output fits {delay} stages, {'inverting' if seen else 'true'}"
        unknown = sum(observed[t] in "xz" for t in range(length, cycles))
        print(f"chain {index:2d} {chain['clock']:9s} {length:5d} flops  FAIL at cycle {wrong[0]}, "
              f"{len(wrong)} wrong bits ({unknown} unknown), {found}")
    if failures:
        raise ScanError(f"{failures} of {len(chains)} chains fail the shift test")
    print(f"scan_sim: all {len(chains)} chains shift {cycles} cycles as the chain file says")


def swap(arguments):
    chains = read_chains(arguments.chains)
    text = read_netlist(arguments.netlist)
    flops = chains[arguments.chain]["flops"]
    names = [flops[arguments.first], flops[arguments.second]]
    spans = []
    for name in names:
        escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
        start = text.find(f" {escaped} (")
        if start < 0:
            start = text.find(f" {escaped}(")
        if start < 0:
            raise ScanError(f"{name} not found in the netlist")
        end = text.index(";", start)
        pin = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not pin:
            raise ScanError(f"{name} has no SI pin")
        spans.append((start + pin.start(1), start + pin.end(1), pin[1]))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    damaged = (text[:first_start] + second_net + text[first_end:second_start] + first_net
               + text[second_end:])
    Path(arguments.output).write_text(damaged)
    print(f"scan_sim: SI of {names[0]} and {names[1]} swapped in chain {arguments.chain}")


def main():
    global TOP
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--liberty", nargs="*", default=[])
    command.add_argument("--model", nargs="*", default=[])
    command.add_argument("--spares", default="", help="pattern of the spare flops' names")
    command.add_argument("--top", default=TOP, help="the netlist's top module")

    command = commands.add_parser("check")
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--log", required=True)

    command = commands.add_parser("swap")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--chain", type=int, default=3)
    command.add_argument("--first", type=int, default=200)
    command.add_argument("--second", type=int, default=500)

    arguments = parser.parse_args()
    TOP = getattr(arguments, "top", TOP)
    try:
        {"prepare": prepare, "check": check, "swap": swap}[arguments.command](arguments)
    except ScanError as error:
        print(f"scan_sim: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

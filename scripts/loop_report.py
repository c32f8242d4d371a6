#!/usr/bin/env python3
# ----------------------------------------------------------------
# loop_report.py : single-cycle register loops of the netlist
# ----------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys

# Loops that the architecture fixes to one cycle, by bus name
FIXED_LOOPS = [
    (re.compile(r"^u_loop_engine\.g_cell\[\d+\]\.u_phase_generator\.phase$"),
     "phase ramp, 24 bit"),
    (re.compile(r"^u_loop_engine\.g_cell\[\d+\]\.u_loop_accumulator\."
                r"(total|upper|lower)_(real|imag)$"),
     "correlation, 40 bit"),
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


# ================================================================
# Library views
# ================================================================

def read_lef_pins(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == master:
                    master = pin = None
    return directions


def read_liberty_kinds(paths):
    """Each cell as 'register' (edge flop), 'state' (latch, clock gate,
    macro) or 'logic'."""
    kinds = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r"\bff\s*\(", body):
                kinds[name] = "register"
            elif re.search(r"\blatch\s*\(|clock_gating_integrated_cell|\bclock\s*:\s*true|statetable",
                           body):
                kinds[name] = "state"
            else:
                kinds[name] = "logic"
    return kinds


# ================================================================
# Netlist
# ================================================================

def read_netlist(path, top):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    tokens = TOKEN.findall(text)

    def name_at(position):
        """Net or bit select starting at a token; returns (name, next)."""
        name = tokens[position].lstrip("\\")
        position += 1
        if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
            name += "[" + tokens[position + 1] + "]"
            position += 3
        return name, position

    instances = []
    aliases = []
    buses = {}
    position = 0
    inside = False
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            inside = tokens[position + 1].lstrip("\\") == top
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if not inside:
            position += 1
            continue
        if token == "endmodule":
            inside = False
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if width:
                        buses[tokens[position].lstrip("\\")] = width
                position += 1
            position += 1
        elif token == "assign":
            left, position = name_at(position + 1)
            right, position = name_at(position + 1)
            aliases.append((left, right))
            position += 1
        elif tokens[position + 1] != "(" and tokens[position + 2] == "(":
            master = token
            instance = tokens[position + 1].lstrip("\\")
            position += 3
            connections = []
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == "{":
                    nets = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = name_at(position)
                        nets.append(net)
                    position += 2
                    for bit, net in enumerate(reversed(nets)):
                        connections.append((f"{pin}[{bit}]", net))
                elif tokens[position] == ")":
                    position += 1
                else:
                    net, position = name_at(position)
                    connections.append((pin, net))
                    position += 1
            position += 2
            instances.append((master, instance, connections))
        else:
            raise SystemExit(f"unparsed netlist text near '{' '.join(tokens[position:position + 8])}'")
    if not instances:
        raise SystemExit(f"no instance of module {top} in {path}")
    return instances, aliases


# ================================================================
# Loop search
# ================================================================

def bus_name(instance):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def find_loops(instances, aliases, directions, kinds):
    driver = {}
    for master, instance, connections in instances:
        if not connections:
            continue
        if master not in directions or master not in kinds:
            raise SystemExit(f"cell {master} ({instance}) has no LEF or Liberty view")
        for pin, net in connections:
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (master, instance)
    alias_of = dict(aliases)

    inputs = {}
    for master, instance, connections in instances:
        if connections and kinds[master] == "logic":
            inputs[instance] = [net for pin, net in connections
                                if directions[master].get(pin) == "INPUT"]

    loops = []
    registers = 0
    for master, instance, connections in instances:
        if not connections or kinds[master] != "register":
            continue
        registers += 1
        data = [net for pin, net in connections if pin == "D"]
        if not data:
            raise SystemExit(f"register {instance} ({master}) has no D pin")
        # Walk the D pin's fan-in cone back to registers, ports and state
        # cells; the register is in a loop if it meets itself there.
        seen_nets = {data[0]}
        seen_cells = set()
        stack = [data[0]]
        found = False
        while stack and not found:
            net = stack.pop()
            while net in alias_of:
                net = alias_of[net]
            source = driver.get(net)
            if source is None:
                continue
            source_master, source_instance = source
            if source_instance == instance:
                found = True
            elif kinds[source_master] == "logic" and source_instance not in seen_cells:
                seen_cells.add(source_instance)
                for input_net in inputs[source_instance]:
                    if input_net not in seen_nets:
                        seen_nets.add(input_net)
                        stack.append(input_net)
        if found:
            loops.append(instance)
    return loops, registers


def command_find(arguments):
    directions = read_lef_pins(arguments.lef)
    kinds = read_liberty_kinds(arguments.liberty)
    instances, aliases = read_netlist(arguments.netlist, arguments.top)
    loops, registers = find_loops(instances, aliases, directions, kinds)
    if not loops:
        raise SystemExit("no register loop found: the netlist or the cell views are wrong")
    with open(arguments.output, "w") as output:
        for instance in sorted(loops):
            output.write(f"{bus_name(instance)}\t{instance}\n")
    print(f"{registers} registers, {len(loops)} in single-cycle loops, "
          f"{len({bus_name(name) for name in loops})} buses")


# ================================================================
# Report
# ================================================================

def fixed_label(bus):
    for pattern, label in FIXED_LOOPS:
        if pattern.match(bus):
            return label
    return ""


def read_paths(path):
    """One line a bus: name, bits, setup SS, depth, LVT, SLVT, other Vt,
    hold FF, own-bit setup SS, own-bit hold FF, start, end, then the
    worst path's cells."""
    rows = []
    with open(path) as paths:
        for number, line in enumerate(paths, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 12:
                raise SystemExit(f"{path}:{number}: unreadable line")
            try:
                rows.append({
                    "bus": fields[0],
                    "bits": int(fields[1]),
                    "setup": float(fields[2]),
                    "depth": int(fields[3]),
                    "lvt": int(fields[4]),
                    "slvt": int(fields[5]),
                    "other": int(fields[6]),
                    "hold": float(fields[7]),
                    "own_setup": float(fields[8]),
                    "own_hold": float(fields[9]),
                    "start": fields[10],
                    "end": fields[11],
                    "cells": fields[12:],
                    "fixed": fixed_label(fields[0]),
                })
            except ValueError:
                raise SystemExit(f"{path}:{number}: unreadable figure")
    if not rows:
        raise SystemExit(f"{path}: no loop path")
    rows.sort(key=lambda row: (row["setup"], row["bus"]))
    return rows


def vt_mix(row):
    mix = f"{row['lvt']}/{row['slvt']}"
    return mix + (f" +{row['other']}" if row["other"] else "")


def rst_table(headers, lines):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(value).ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def command_write(arguments):
    rows = read_paths(arguments.paths)
    bit_count = sum(row["bits"] for row in rows)
    fixed_rows = [row for row in rows if row["fixed"]]
    if len(fixed_rows) != arguments.fixed_buses:
        raise SystemExit(f"{len(fixed_rows)} fixed-loop buses found, {arguments.fixed_buses} expected")

    # plain text
    with open(arguments.text, "w") as text:
        text.write(f"Single-cycle register loops of {arguments.database}\n")
        text.write(f"{bit_count} register bits in {len(rows)} buses. Slack in ps, setup at SS and "
                   "hold at FF, with extracted parasitics.\n")
        text.write("setup_ss, hold_ff: worst path from a bit of the bus to a bit of the same bus\n")
        text.write("own_ss: worst path from a bit to itself\n\n")
        text.write(f"{'setup_ss':>9} {'hold_ff':>8} {'own_ss':>7} {'depth':>5} {'lvt':>4} "
                   f"{'slvt':>4} {'other':>5} {'bits':>4}  bus\n")
        for row in rows:
            mark = f"  [fixed: {row['fixed']}]" if row["fixed"] else ""
            text.write(f"{row['setup']:9.1f} {row['hold']:8.1f} {row['own_setup']:7.1f} "
                       f"{row['depth']:5d} {row['lvt']:4d} {row['slvt']:4d} {row['other']:5d} "
                       f"{row['bits']:4d}  {row['bus']}{mark}\n")
        text.write("\nWorst setup path of each bus at SS\n")
        for row in rows:
            text.write(f"\n{row['start']} -> {row['end']}  slack {row['setup']:.1f} ps\n")
            for cell in row["cells"]:
                text.write(f"    {cell}\n")

    # reStructuredText
    headers = ["Register bus", "Bits", "Depth", "LVT/SLVT", "Setup SS (ps)", "Hold FF (ps)",
               "Own bit SS (ps)"]

    def lines_of(selection, marked):
        lines = []
        for row in selection:
            bus = f"``{row['bus']}``"
            if marked and row["fixed"]:
                bus = f"{bus} (*)"
            lines.append([bus, row["bits"], row["depth"], vt_mix(row), f"{row['setup']:.1f}",
                          f"{row['hold']:.1f}", f"{row['own_setup']:.1f}"])
        return lines

    worst = rows[0]
    with open(arguments.rst, "w") as rst:
        rst.write(f"""\
.. ----------------------------------------------------------------
.. {os.path.basename(arguments.rst)} : single-cycle register loops, generated
.. ----------------------------------------------------------------

Loop Report
===========

This file is generated by ``make {arguments.target}`` from the routed database
``{arguments.database}`` and must not be edited by hand. The database was
built from the RTL, constraints and flow of commit {arguments.source}.

1. Loops
--------

A register bit is in a single-cycle loop when its D input depends on its
own output through combinational logic alone. The loops are found by a
walk of the final netlist's fan-in cones, without regard to names, and
the bits are grouped by register bus. The routed design has {bit_count}
such bits in {len(rows)} buses.

Each bus is given with its worst setup path that starts on a loop bit of
the bus and ends on a loop bit of the same bus, which for an accumulator
is the carry into its top bits. Depth counts the cells between the
register's output and the D pin on that path, and the LVT/SLVT column
counts the same cells by threshold voltage. The last column is the worst
setup path from a bit back to the same bit. Setup slack is timed at SS
and hold slack at FF, with parasitics extracted from the final layout,
5% OCV and the functional constraints. The SRAM views are typical only,
but no loop passes through a macro.

2. Fixed Loops
--------------

The phase-ramp accumulators (24 bits) and the correlation accumulators
(40 bits) are fixed to one cycle by the architecture and are never
retimed. Their rows are given in the table below, sorted by setup slack
at SS.

{rst_table(headers, lines_of(fixed_rows, False))}

3. All Loops
------------

Every loop bus is listed in the table below, sorted by setup slack at SS.
The fixed loops are marked (*).

{rst_table(headers, lines_of(rows, True))}
""")
    print(f"{len(rows)} buses, worst setup {worst['setup']:.1f} ps on {worst['bus']}, "
          f"worst hold {min(row['hold'] for row in rows):.1f} ps")


# ================================================================
# Command line
# ================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    find = commands.add_parser("find")
    find.add_argument("--netlist", required=True)
    find.add_argument("--top", required=True)
    find.add_argument("--lef", nargs="+", required=True)
    find.add_argument("--liberty", nargs="+", required=True)
    find.add_argument("--output", required=True)

    write = commands.add_parser("write")
    write.add_argument("--paths", required=True)
    write.add_argument("--database", required=True)
    write.add_argument("--fixed-buses", type=int, required=True)
    write.add_argument("--text", required=True)
    write.add_argument("--rst", required=True)
    write.add_argument("--source", required=True)
    write.add_argument("--target", default="loop-report")

    arguments = parser.parse_args()
    if arguments.command == "find":
        command_find(arguments)
    else:
        command_write(arguments)


if __name__ == "__main__":
    sys.exit(main())

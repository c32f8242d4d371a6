#!/usr/bin/env python3
# ----------------------------------------------------------------
# splice_nets.py : changed nets into a routed DEF, and the check
# ----------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^([A-Z]+) (\d+) ;$")


# ================================================================
# DEF sections and nets
# ================================================================

def read_def(path):
    """Lines outside sections, with a mark where each section stands,
    and each section's body by name."""
    outside, sections, order = [], {}, []
    name = None
    for line in Path(path).read_text().splitlines(keepends=True):
        if name is None:
            match = SECTION.match(line.rstrip("\n"))
            if match:
                name = match.group(1)
                sections[name] = []
                order.append(name)
                outside.append(f"@{name} {match.group(2)}\n")
            else:
                outside.append(line)
        elif line.rstrip("\n") == f"END {name}":
            name = None
        else:
            sections[name].append(line)
    if name is not None:
        raise SystemExit(f"splice_nets: {path}: section {name} has no end")
    return outside, sections, order


def entries(lines, path):
    """Each entry of a section, as its text, by name in file order."""
    items = {}
    current = None
    for line in lines:
        if line.startswith("    - "):
            if current is not None:
                raise SystemExit(f"splice_nets: {path}: entry {current} has no end")
            current = line.split()[1]
            items[current] = line
        elif current is None:
            raise SystemExit(f"splice_nets: {path}: cannot read {line.strip()}")
        else:
            items[current] += line
        if current is not None and line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SystemExit(f"splice_nets: {path}: entry {current} has no end")
    return items


def plain(name):
    return name.replace("\\", "")


def changed_names(path):
    names = {plain(line.strip()) for line in Path(path).read_text().splitlines() if line.strip()}
    if not names:
        raise SystemExit(f"splice_nets: {path} names no net")
    return names


def write_def(path, outside, sections):
    with open(path, "w") as out:
        for line in outside:
            if line.startswith("@"):
                name, count = line[1:].split()
                body = sections[name]
                if name in ("NETS", "VIAS"):
                    count = len(entries(body, path))
                out.write(f"{name} {count} ;\n")
                out.writelines(body)
                out.write(f"END {name}\n")
            else:
                out.write(line)


# ================================================================
# Splice
# ================================================================

# The routing session holds every other net as a special one, so only
# the changed nets and any via that the router made are taken from it.
def splice(arguments):
    changed = changed_names(arguments.changed)
    base_outside, base, order = read_def(arguments.base)
    routed_outside, routed, _ = read_def(arguments.routed)

    if [line for line in base_outside if not line.startswith("@")] != \
            [line for line in routed_outside if not line.startswith("@")]:
        raise SystemExit("splice_nets: the routing session changed the DEF outside its sections")
    for name in order:
        if name not in ("VIAS", "SPECIALNETS", "NETS") and base[name] != routed[name]:
            raise SystemExit(f"splice_nets: the routing session changed {name}")

    vias = entries(base.get("VIAS", []), arguments.base)
    routed_vias = entries(routed.get("VIAS", []), arguments.routed)
    for name, text in vias.items():
        if routed_vias.get(name) != text:
            raise SystemExit(f"splice_nets: the routing session changed via {name}")
    added_vias = [name for name in routed_vias if name not in vias]
    if added_vias:
        base["VIAS"] = [line for text in routed_vias.values() for line in text.splitlines(keepends=True)]

    nets = entries(base["NETS"], arguments.base)
    routed_nets = {plain(name): text for name, text in entries(routed["NETS"], arguments.routed).items()}
    missing = sorted(changed - routed_nets.keys())
    if missing:
        raise SystemExit(f"splice_nets: not in the routed DEF: {' '.join(missing)}")
    spliced = {}
    for name, text in nets.items():
        spliced[name] = routed_nets[plain(name)] if plain(name) in changed else text
    for name in sorted(changed - {plain(name) for name in nets}):
        spliced[name] = routed_nets[name]
    base["NETS"] = [line for text in spliced.values() for line in text.splitlines(keepends=True)]

    write_def(arguments.output, base_outside, base)
    print(f"splice_nets: {len(changed)} nets and {len(added_vias)} new vias into {arguments.output}")


# ================================================================
# Check
# ================================================================

# Every net that the change list left alone keeps its entry, wiring
# included, byte for byte; so do the cells, pins and supply wiring.
def check(arguments):
    changed = changed_names(arguments.changed)
    base_outside, base, order = read_def(arguments.base)
    final_outside, final, _ = read_def(arguments.final)
    faults = []

    if [line for line in base_outside if not line.startswith(("@NETS", "@VIAS"))] != \
            [line for line in final_outside if not line.startswith(("@NETS", "@VIAS"))]:
        faults.append("the DEF outside its sections differs")
    kept = []
    for name in order:
        if name in ("VIAS", "NETS"):
            continue
        if base[name] == final.get(name):
            kept.append(name)
        else:
            faults.append(f"section {name} differs")

    vias = entries(base.get("VIAS", []), arguments.base)
    final_vias = entries(final.get("VIAS", []), arguments.final)
    for name, text in vias.items():
        if final_vias.get(name) != text:
            faults.append(f"via {name} differs")

    nets = entries(base["NETS"], arguments.base)
    final_nets = {plain(name): text for name, text in entries(final["NETS"], arguments.final).items()}
    compared = 0
    for name, text in nets.items():
        if plain(name) in changed:
            continue
        compared += 1
        if final_nets.get(plain(name)) != text:
            faults.append(f"net {name} differs")
    base_nets = {plain(name): text for name, text in nets.items()}
    for name in final_nets.keys() - base_nets.keys() - changed:
        faults.append(f"net {name} is new")
    rewired = sum(1 for name in changed if final_nets.get(name) != base_nets.get(name))

    lines = [f"{'nets compared':22} {compared}",
             f"{'nets unchanged':22} {compared - sum(1 for fault in faults if fault.startswith('net ') and fault.endswith(' differs'))}",
             f"{'nets rewired':22} {rewired} of {len(changed)} changed",
             f"{'sections unchanged':22} {' '.join(kept)}"]
    lines += [f"FAIL: {fault}" for fault in faults[:20]]
    if len(faults) > 20:
        lines.append(f"FAIL: {len(faults) - 20} more")
    text = "\n".join(lines) + "\n"
    Path(arguments.output).write_text(text)
    print(text, end="")
    if faults:
        sys.exit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("splice")
command.add_argument("--base", required=True)
command.add_argument("--routed", required=True)
command.add_argument("--changed", required=True)
command.add_argument("--output", required=True)
command.set_defaults(run=splice)
command = commands.add_parser("check")
command.add_argument("--base", required=True)
command.add_argument("--final", required=True)
command.add_argument("--changed", required=True)
command.add_argument("--output", required=True)
command.set_defaults(run=check)
arguments = parser.parse_args()
arguments.run(arguments)

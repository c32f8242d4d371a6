#!/usr/bin/env python3
# ----------------------------------------------------------------
# macro_power.py : SRAM macro power against their access rates
# ----------------------------------------------------------------

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

# Eight history and four reference macros, at two lanes and at eight
MACRO_COUNT = 12
LIMIT_PCT = 10.0
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"cannot read {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# ================================================================
# Inputs of the expectation
# ================================================================

def specified_power(settings_path):
    """Per-macro power in W from the flow settings, by cell."""
    text = read_text(settings_path)
    match = re.search(r"^\s*set\s+macro_power\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise InputError(f"{settings_path}: no macro_power setting")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise InputError(f"{settings_path}: macro_power is not a list of cell and power pairs")
    try:
        return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    except ValueError:
        raise InputError(f"{settings_path}: macro_power holds a value that is not a number")


def clock_frequency(design_path):
    """Frequency in Hz of the first clock of the design file."""
    try:
        design = json.loads(read_text(design_path))
        period_ns = float(design["clocks"][0]["period_ns"])
    except (ValueError, KeyError, IndexError, TypeError):
        raise InputError(f"{design_path}: no period_ns for the first clock")
    return 1e9 / period_ns


def group_body(text, start):
    """The text between the brace at or after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise InputError("unbalanced braces")


def clock_energy(liberty_path):
    """Energy in J of one clock cycle at the clk pin: rise plus fall."""
    text = read_text(liberty_path)
    voltage = re.search(r'voltage_unit\s*:\s*"1([munpf]?)V"', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*([munpf]?)f\s*\)", text, re.I)
    if not voltage or not capacitance:
        raise InputError(f"{liberty_path}: no voltage or capacitance unit")
    unit = UNIT_SCALE[voltage.group(1)] * UNIT_SCALE[capacitance.group(1).lower()]

    pin = re.search(r"\bpin\s*\(\s*clk\s*\)", text)
    if not pin:
        raise InputError(f"{liberty_path}: no clk pin")
    body = group_body(text, pin.end())
    power = re.search(r"\binternal_power\s*\(\s*\)", body)
    if not power:
        raise InputError(f"{liberty_path}: clk has no internal power")
    power_body = group_body(body, power.end())

    energy = 0.0
    for edge in ("rise_power", "fall_power"):
        table = re.search(rf"\b{edge}\s*\([^)]*\)", power_body)
        if not table:
            raise InputError(f"{liberty_path}: clk has no {edge}")
        values = re.search(r'values\s*\(\s*"([^"]*)"', group_body(power_body, table.end()))
        if not values:
            raise InputError(f"{liberty_path}: clk {edge} has no values")
        numbers = {float(word) for word in values.group(1).replace(",", " ").split()}
        # A table that varies with slew would make the expectation depend
        # on the layout, so only a flat one is taken.
        if len(numbers) != 1:
            raise InputError(f"{liberty_path}: clk {edge} varies with slew ({sorted(numbers)})")
        energy += numbers.pop()
    return energy * unit


def find_liberty(directory, cell):
    for name in (f"{cell}.lib", f"{cell}.lib.gz"):
        path = Path(directory) / name
        if path.is_file():
            return path
    raise InputError(f"no Liberty file for {cell} in {directory}")


# ================================================================
# Power table and access counts
# ================================================================

def read_table(path, cells):
    """Rows of the macro cells, by instance; every line must parse."""
    rows = {}
    header_seen = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != TABLE_HEADER:
                raise InputError(f"{path}:{number}: header is not {' '.join(TABLE_HEADER)}")
            header_seen = True
            continue
        if len(fields) != len(TABLE_HEADER):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(TABLE_HEADER)}")
        try:
            internal, switching, leakage, total = (float(word) for word in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: a power that is not a number")
        if fields[1] not in cells:
            continue
        if fields[0] in rows:
            raise InputError(f"{path}:{number}: {fields[0]} twice")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    if not header_seen:
        raise InputError(f"{path}: empty table")
    return rows


ACCESS_LINE = re.compile(r"MACRO_ACCESS (\S+) cycles (\d+) accesses (\d+) edges (\d+) end_ns ([0-9.]+)$")


def read_access(path):
    """Counts by macro instance, named as in the power table."""
    counts = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = ACCESS_LINE.match(line.strip())
        if not match or ".dut." not in match.group(1) or not match.group(1).endswith(".u_access"):
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
        wrapper = match.group(1).split(".dut.", 1)[1].rsplit(".", 1)[0]
        instance = f"{wrapper}.u_macro"
        cycles, accesses, edges = (int(match.group(i)) for i in (2, 3, 4))
        if cycles == 0 or accesses > cycles:
            raise InputError(f"{path}:{number}: {accesses} accesses in {cycles} cycles")
        if instance in counts:
            raise InputError(f"{path}:{number}: {instance} twice")
        counts[instance] = {"cycles": cycles, "accesses": accesses, "edges": edges}
    if not counts:
        raise InputError(f"{path}: no access counts")
    return counts


# ================================================================
# Commands
# ================================================================

def compare(args):
    specified = specified_power(args.settings)
    frequency = clock_frequency(args.design)
    energy = {cell: clock_energy(find_liberty(args.liberty_dir, cell)) for cell in specified}
    rows = read_table(args.table, set(specified))
    counts = read_access(args.access)

    failures = []
    for instance in sorted(set(rows) - set(counts)):
        failures.append(f"FAIL {instance}: in the power table, not in the access counts")
    for instance in sorted(set(counts) - set(rows)):
        failures.append(f"FAIL {instance}: in the access counts, not in the power table")
    if len(rows) != MACRO_COUNT:
        failures.append(f"FAIL the power table has {len(rows)} macros, not {MACRO_COUNT}")
    if len(counts) != MACRO_COUNT:
        failures.append(f"FAIL the access counts have {len(counts)} macros, not {MACRO_COUNT}")

    for cell in sorted(energy):
        print(f"{cell:<16} clk {energy[cell] * 1e12:.3f} pJ a cycle, specified {specified[cell] * 1e3:.2f} mW")
    print(f"clock {frequency / 1e6:.2f} MHz, limit {LIMIT_PCT:.0f}%")
    print()
    width = max(len(name) for name in list(rows) + list(counts) + ["instance"])
    print(f"{'instance':<{width}}  {'access':>7}  {'edges':>7}  {'measured':>9}  {'expected':>9}  {'deviation':>9}")
    for instance in sorted(set(rows) & set(counts)):
        row, count = rows[instance], counts[instance]
        rate = count["accesses"] / count["cycles"]
        edge_rate = count["edges"] / count["cycles"]
        added = specified[row["cell"]]
        measured = row["total"] + added
        expected = rate * energy[row["cell"]] * frequency + row["leakage"] + added
        deviation = (measured - expected) / expected * 100
        print(f"{instance:<{width}}  {rate:7.4f}  {edge_rate:7.4f}  {measured * 1e3:6.3f} mW  "
              f"{expected * 1e3:6.3f} mW  {deviation:+8.1f}%")
        if abs(deviation) > LIMIT_PCT:
            failures.append(f"FAIL {instance}: measured {measured * 1e3:.3f} mW, expected "
                            f"{expected * 1e3:.3f} mW, off by {deviation:+.1f}%")
    print()
    for line in failures:
        print(line)
    if failures:
        print(f"macro-power: FAIL ({len(failures)} findings)")
        return 1
    print(f"macro-power: PASS ({len(rows)} macros within {LIMIT_PCT:.0f}%)")
    return 0


def excerpt(args):
    specified = specified_power(args.settings)
    rows = read_table(args.table, set(specified))
    if len(rows) != MACRO_COUNT:
        raise InputError(f"{args.table}: {len(rows)} macros, not {MACRO_COUNT}")
    with open(args.output, "w") as handle:
        handle.write(f"# {args.source}\n")
        handle.write("# written by scripts/macro_power.py excerpt: the macro rows of the power table\n")
        handle.write("\t".join(TABLE_HEADER) + "\n")
        for instance in sorted(rows):
            row = rows[instance]
            values = (row["internal"], row["switching"], row["leakage"], row["total"])
            handle.write("\t".join([instance, row["cell"]] + [repr(value) for value in values]) + "\n")
    print(f"wrote {len(rows)} macro rows to {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="SRAM macro power against access rates")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="measured against expected power per macro")
    check.add_argument("--table", required=True, help="power table of the sign-off run (instances.tsv)")
    check.add_argument("--access", required=True, help="access counts of the workload run")
    check.add_argument("--liberty-dir", required=True, help="folder of the macros' Liberty files")
    check.add_argument("--settings", required=True, help="flow settings with macro_power")
    check.add_argument("--design", required=True, help="design file (design.json, design_ftl8.json) with the clock period")
    check.set_defaults(run=compare)

    cut = commands.add_parser("excerpt", help="the macro rows of a power table")
    cut.add_argument("--table", required=True)
    cut.add_argument("--settings", required=True)
    cut.add_argument("--source", required=True, help="comment line naming the run")
    cut.add_argument("--output", required=True)
    cut.set_defaults(run=excerpt)

    args = parser.parse_args()
    try:
        return args.run(args)
    except InputError as error:
        print(f"FAIL {error}")
        print("macro-power: FAIL (input)")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------
# budget_allowance.py : port budgets under the clock tracking allowance
# ----------------------------------------------------------------

import argparse
import re
import sys

GROUPS = [
    ("pilot inputs", r"pilot_t(data|valid|last|user)"),
    ("pilot_tready", r"pilot_tready"),
    ("fe_*", r"fe_"),
    ("eq_*", r"eq_"),
    ("ring_in_*", r"ring_in_"),
    ("ring_out_*", r"ring_out_"),
    ("scan_*", r"scan_(in|out)\["),
    ("resets", r"(core|ring)_rst_n$"),
]
COLUMNS = [("slow", "balanced"), ("fast", "early"), ("fast", "balanced"), ("fast", "late")]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
CHECK_NAMES = {"max": "setup", "min": "hold"}

# Slacks are written to 1 fs, so a moved neighbour clock shifts every
# slack of its ports by the offset within rounding.
SHIFT_TOLERANCE = 0.01


def read_table(path, corner):
    """Header and rows {(port, placement, check): row} of one corner's table."""
    header = {"offsets": {}}
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "corner":
                header["corner"] = fields[1]
            elif fields[0] == "tracking":
                header["tracking"] = float(fields[1])
            elif fields[0] == "offset":
                header["offsets"][fields[1]] = float(fields[2])
            elif fields[0] == "port":
                continue
            elif len(fields) == 7:
                port, side, placement, check, slack, budget, clock = fields
                rows[(port, placement, check)] = {
                    "side": side,
                    "slack": None if slack == "-" else float(slack),
                    "budget": None if budget == "-" else float(budget),
                    "clock": clock,
                }
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    if header.get("corner") != corner:
        raise ValueError(f"{path}: table of corner {header.get('corner')}, {corner} expected")
    return header, rows


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


def chip_budget(row, check, slack):
    """The delay the chip must give for a slack of zero, with its wording."""
    if row["budget"] is None:
        return None, "-"
    kind = "input" if row["side"] == "input" else "output"
    if check == "min":
        return row["budget"] - slack, f"least {kind} delay"
    return row["budget"] + slack, f"greatest {kind} delay"


def main():
    parser = argparse.ArgumentParser(description="List the ports that a clock tracking allowance takes below zero.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--slow", required=True, help="budget table of the SS model")
    parser.add_argument("--fast", required=True, help="budget table of the FF model")
    parser.add_argument("--tracking", type=float, required=True, help="allowance in percent of the FF mean")
    parser.add_argument("--allowance", required=True, help="report of the ports below zero")
    parser.add_argument("--groups", required=True, help="table of margins by port group")
    parser.add_argument("--expect-listed", action="store_true", help="fail unless some port is listed")
    arguments = parser.parse_args()

    failures = []
    try:
        slow_header, slow_rows = read_table(arguments.slow, "slow")
        fast_header, fast_rows = read_table(arguments.fast, "fast")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    rows = {("slow",) + key: row for key, row in slow_rows.items()}
    rows.update({("fast",) + key: row for key, row in fast_rows.items()})

    # Allowance of the FF session
    offsets = fast_header["offsets"]
    if fast_header.get("tracking") != arguments.tracking:
        failures.append(f"FF table made with {fast_header.get('tracking')}% tracking, {arguments.tracking}% expected")
    for clock in ("core_clk", "ring_clk"):
        if clock not in offsets:
            failures.append(f"FF table gives no offset of {clock}")

    # Every port and check of the balanced placement at every placement
    ports = sorted({key[1] for key in rows})
    checks = {}
    for corner, port, placement, check in rows:
        if placement == "balanced":
            checks.setdefault((corner, port), set()).add(check)
    for (corner, placement) in COLUMNS:
        for port in ports:
            for check in sorted(checks.get((corner, port), ())):
                row = rows.get((corner, port, placement, check))
                if row is None or row["slack"] is None:
                    failures.append(f"{port} {CHECK_NAMES[check]} not timed at {CORNER_NAMES[corner]} {placement}")
    for port in ports:
        if group_of(port) is None:
            failures.append(f"{port} is in no port group")
        if not any((corner, port) in checks for corner in CORNER_NAMES):
            failures.append(f"{port} has no balanced row")

    # A placement must move the slack of every clocked port by exactly its
    # clock's offset, else the neighbour's clock did not move.
    moved = {"early": 0, "late": 0}
    for (corner, port, placement, check), row in rows.items():
        if corner != "fast" or placement == "balanced" or row["slack"] is None:
            continue
        balanced = rows.get((corner, port, "balanced", check))
        if balanced is None or balanced["slack"] is None:
            continue
        shift = abs(row["slack"] - balanced["slack"])
        expected = offsets.get(row["clock"].removesuffix("_edge"), 0.0) if row["clock"] != "-" else 0.0
        if abs(shift - expected) > SHIFT_TOLERANCE:
            failures.append(f"{port} {CHECK_NAMES[check]} moved {shift:.3f} ps at FF {placement}, {expected:.3f} ps expected")
        elif expected > 0:
            moved[placement] += 1
    if arguments.tracking > 0:
        for placement, count in moved.items():
            if count == 0:
                failures.append(f"no port moved at FF {placement}")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1

    # Ports below zero, each at its worst placement
    listed = {}
    for (corner, port, placement, check), row in rows.items():
        if (corner, placement) not in COLUMNS or row["slack"] >= 0:
            continue
        if corner == "slow" and check == "min":
            continue
        key = (port, check)
        if key not in listed or row["slack"] < listed[key][2]["slack"]:
            listed[key] = (corner, placement, row)

    allowance = (f"{arguments.tracking:g}% of the FF mean register clock arrival: "
                 f"core_clk {offsets['core_clk']:.1f} ps, ring_clk {offsets['ring_clk']:.1f} ps")
    with open(arguments.allowance, "w") as out:
        out.write(f"Port budgets of {arguments.design} under a clock tracking allowance\n")
        out.write(f"allowance {allowance}\n")
        out.write("neighbour clocks at the mean at SS, and early, at the mean and late by the allowance at FF\n")
        out.write(f"ports below zero: {len(listed)}\n")
        if listed:
            out.write("\nThe chip budget is counted as the budgets are, from the block's mean clock arrival, and\n")
            out.write("gives a slack of zero at the worst placement within the allowance.\n\n")
            out.write(f"{'port':<24} {'check':<5} {'corner':<6} {'placement':<9} {'slack':>8} {'budget':>8}"
                      f"  chip budget\n")
            for (port, check), (corner, placement, row) in sorted(listed.items()):
                value, wording = chip_budget(row, check, row["slack"])
                budget = "-" if row["budget"] is None else f"{row['budget']:.1f}"
                chip = wording if value is None else f"{wording} {value:.1f} ps"
                out.write(f"{port:<24} {CHECK_NAMES[check]:<5} {CORNER_NAMES[corner]:<6} {placement:<9} "
                          f"{row['slack']:8.1f} {budget:>8}  {chip}\n")

    # Worst margin of each group
    with open(arguments.groups, "w") as out:
        out.write(f"Worst port margin by group of {arguments.design} (ps)\n")
        out.write(f"allowance {allowance}\n\n")
        heading = "".join(f"{CORNER_NAMES[corner] + ' ' + placement:>18}" for corner, placement in COLUMNS)
        out.write(f"{'':<14}{'':>6}{heading}\n")
        out.write(f"{'group':<14}{'ports':>6}" + f"{'setup':>10}{'hold':>8}" * len(COLUMNS) + "\n")
        for group, _ in GROUPS:
            members = [port for port in ports if group_of(port) == group]
            if not members:
                continue
            line = f"{group:<14}{len(members):>6}"
            for corner, placement in COLUMNS:
                for check, width in (("max", 10), ("min", 8)):
                    slacks = [rows[(corner, port, placement, check)]["slack"] for port in members
                              if (corner, port, placement, check) in rows]
                    line += f"{min(slacks):{width}.1f}" if slacks else f"{'-':>{width}}"
            out.write(line + "\n")

    print(f"allowance {allowance}")
    print(f"{len(listed)} ports below zero under the allowance, listed in {arguments.allowance}")
    if arguments.expect_listed and not listed:
        print("FAIL: no port listed")
        return 1
    if arguments.expect_listed and any(row["budget"] is None for _, _, row in listed.values()):
        print("FAIL: a listed port has no chip budget")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

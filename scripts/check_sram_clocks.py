#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_sram_clocks.py : SRAM clock report against its bars
# ----------------------------------------------------------------

import argparse
import sys

COLUMNS = ["gate_ss", "clock_ss", "regs_ss", "lead_ss", "enable_ss", "enable_ff", "read_ss", "write_ss", "hold_ff"]
SLACKS = ["enable_ss", "enable_ff", "read_ss", "write_ss", "hold_ff"]


def main():
    parser = argparse.ArgumentParser(description="Check the SRAM clock report of the flow.")
    parser.add_argument("report")
    parser.add_argument("--macros", type=int, default=12)
    parser.add_argument("--bar", type=float, default=12.0, help="largest lead or lag in ps")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.report).read().splitlines()
    except OSError as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    rows = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "macro":
            if fields[1:] != COLUMNS:
                failures.append(f"line {number}: unexpected columns {' '.join(fields[1:])}")
            continue
        if fields[0] == "worst" or line.startswith("arrival bar"):
            continue
        if len(fields) != len(COLUMNS) + 1:
            failures.append(f"line {number}: cannot read '{line.strip()}'")
            continue
        try:
            values = dict(zip(COLUMNS, (float(field) for field in fields[1:])))
        except ValueError:
            failures.append(f"line {number}: cannot read '{line.strip()}'")
            continue
        rows += 1
        name = fields[0]
        if abs(values["lead_ss"]) > arguments.bar:
            failures.append(f"{name}: clock {values['lead_ss']:+.1f} ps from its registers, bar {arguments.bar:.1f} ps")
        for column in SLACKS:
            if values[column] < 0.0:
                failures.append(f"{name}: {column} slack {values[column]:.1f} ps")

    if rows != arguments.macros:
        failures.append(f"{rows} macros in the report, {arguments.macros} expected")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {rows} macros within {arguments.bar:.1f} ps of their registers, every SRAM and gate enable slack met")
    return 0


if __name__ == "__main__":
    sys.exit(main())

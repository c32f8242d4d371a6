#!/usr/bin/env python3
# ----------------------------------------------------------------
# insertion_delays.py : clock insertion delay table of both corners
# ----------------------------------------------------------------

import argparse
import sys

CLOCKS = ["core_clk", "ring_clk"]
SINKS = ["registers", "macros"]
CORNERS = [("SS", "slow"), ("FF", "fast")]


def read_clocks(path, corner):
    """Rows {(clock, sinks): (count, least, mean, greatest)} of one view session."""
    rows = {}
    found_corner = None
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "corner":
                found_corner = fields[1]
            elif len(fields) == 6 and fields[0] in CLOCKS:
                figures = [None if field == "-" else float(field) for field in fields[3:]]
                rows[(fields[0], fields[1])] = (int(fields[2]), *figures)
    if found_corner != corner:
        raise ValueError(f"{path}: written at corner {found_corner}, {corner} expected")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Tabulate the clock insertion delays of the view sessions.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--slow", required=True, help="clock file of the SS view session")
    parser.add_argument("--fast", required=True, help="clock file of the FF view session")
    parser.add_argument("--no-macro", action="append", default=[], help="a clock that reaches no SRAM macro")
    parser.add_argument("--source", default="", help="the build the figures come from")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        corners = {label: read_clocks(getattr(arguments, corner), corner) for label, corner in CORNERS}
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # Every clock needs its registers, and every clock but those named
    # needs the macros too.
    failures = []
    lines = []
    for clock in CLOCKS:
        for sinks in SINKS:
            for label, _ in CORNERS:
                row = corners[label].get((clock, sinks))
                if row is None:
                    failures.append(f"{clock} {sinks} at {label}: no row")
                    continue
                count, least, mean, greatest = row
                if sinks == "macros" and clock in arguments.no_macro:
                    if count:
                        failures.append(f"{clock} reaches {count} macros at {label}, none expected")
                    else:
                        lines.append(f"{clock:<9} {sinks:<10} {label:<6} {0:>6}  {clock} reaches no macro")
                    continue
                if count == 0 or None in (least, mean, greatest):
                    failures.append(f"{clock} {sinks} at {label}: figure missing")
                    continue
                if not least <= mean <= greatest:
                    failures.append(f"{clock} {sinks} at {label}: least {least}, mean {mean}, greatest {greatest}")
                    continue
                lines.append(f"{clock:<9} {sinks:<10} {label:<6} {count:>6} {least:9.1f} {mean:9.1f} {greatest:9.1f}")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1

    with open(arguments.output, "w") as out:
        out.write(f"Clock insertion delays of {arguments.design} (ps), clock pin to sink clock pin\n")
        if arguments.source:
            out.write(f"{arguments.source}\n")
        out.write("\n")
        out.write(f"{'clock':<9} {'sinks':<10} {'corner':<6} {'count':>6} {'least':>9} {'mean':>9} {'greatest':>9}\n")
        out.write("\n".join(lines) + "\n")
    print(f"PASS: {len(lines)} rows of clock insertion delay in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

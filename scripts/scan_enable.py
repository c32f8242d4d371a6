#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_enable.py : scan control trees and the clock stop
# ----------------------------------------------------------------

import argparse
import sys

CLOCKS = ("core_clk", "ring_clk")
CONTROLS = ("scan_en", "scan_mode")
CORNERS = (("slow", "SS"), ("fast", "FF"))
SINKS = ("registers", "gates")


class Missing(Exception):
    pass


def read_figures(path, corner):
    figures = {"clock": {}, "control": {}, "arrival": {}, "stop": {}}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "corner":
                figures["corner"] = words[1]
            elif kind == "clock" and len(words) == 10:
                figures["clock"][(words[1], words[2])] = {
                    "count": int(words[3]), "least": float(words[5]), "least_pin": words[6],
                    "greatest": float(words[8]), "greatest_pin": words[9]}
            elif kind == "control" and len(words) == 8:
                figures["control"][words[1]] = {
                    "pins": int(words[3]), "gates": int(words[5]), "other": int(words[7])}
            elif kind == "arrival" and len(words) == 10:
                figures["arrival"][words[1]] = {
                    "timed": int(words[3]), "earliest": float(words[5]), "earliest_pin": words[6],
                    "latest": float(words[8]), "latest_pin": words[9]}
            elif kind == "stop" and len(words) == 9:
                figures["stop"][(words[1], words[2])] = {
                    "before": float(words[4]), "before_pin": words[5],
                    "after": float(words[7]), "after_pin": words[8]}
    if figures.get("corner") != corner:
        raise Missing(f"{path} holds no figures of the {corner} corner")
    for control in CONTROLS:
        pins = figures["control"].get(control, {}).get("pins", 0)
        if pins == 0:
            raise Missing(f"{path}: {control} reaches no pin")
        timed = figures["arrival"].get(control, {}).get("timed", 0)
        if timed != pins:
            raise Missing(f"{path}: {control} arrives at {timed} of its {pins} pins")
        for clock in CLOCKS:
            if (control, clock) not in figures["stop"]:
                raise Missing(f"{path}: no setup or hold check of {control} into {clock}")
    for clock in CLOCKS:
        for sinks in SINKS:
            if figures["clock"].get((clock, sinks), {}).get("count", 0) == 0:
                raise Missing(f"{path}: no clock arrival of {clock} at the {sinks}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        figures = {label: read_figures(getattr(options, corner), corner) for corner, label in CORNERS}
    except (Missing, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    lines = [
        f"Scan control trees of {options.design}, shift mode",
        f"Final layout {options.layout} with its own parasitics, one corner a session, read with the",
        f"constraints and scripts of commit {options.source}.",
        "Arrivals count from the clock edge at the port, with the port driver and load of",
        "constraints/shift.sdc and the port's input delay at zero. Times in ps.",
        "",
    ]

    # Pins
    lines.append(f"{'control':<10} {'pins':>7} {'gates':>7} {'other':>7}")
    for control in CONTROLS:
        count = figures["SS"]["control"][control]
        lines.append(f"{control:<10} {count['pins']:>7} {count['gates']:>7} {count['other']:>7}")
    lines.append("")

    # Arrivals and insertion delays
    lines.append(f"{'figure':<38} {'corner':<6} {'ps':>8}  pin")
    for control in CONTROLS:
        for label in ("SS", "FF"):
            arrival = figures[label]["arrival"][control]
            lines.append(f"{control + ' latest arrival':<38} {label:<6} {arrival['latest']:>8.1f}  {arrival['latest_pin']}")
            lines.append(f"{control + ' earliest arrival':<38} {label:<6} {arrival['earliest']:>8.1f}  {arrival['earliest_pin']}")
    for clock in CLOCKS:
        for sinks in SINKS:
            for label in ("SS", "FF"):
                insertion = figures[label]["clock"][(clock, sinks)]
                name = f"{clock} {sinks[:-1]} insertion"
                lines.append(f"{name + ', least':<38} {label:<6} {insertion['least']:>8.1f}  {insertion['least_pin']}")
                lines.append(f"{name + ', greatest':<38} {label:<6} {insertion['greatest']:>8.1f}  {insertion['greatest_pin']}")
    lines.append("")

    # Clock stop
    lines.append("Each control's setup and hold checks into each clock, with its input delay at zero:")
    lines.append(f"{'control':<10} {'clock':<9} {'corner':<6} {'after last':>10} {'before next':>11}  pins (hold, setup)")
    stop = {}
    for control in CONTROLS:
        after = before = None
        for clock in CLOCKS:
            for label in ("SS", "FF"):
                check = figures[label]["stop"][(control, clock)]
                lines.append(f"{control:<10} {clock:<9} {label:<6} {check['after']:>10.1f} {check['before']:>11.1f}  "
                             f"{check['after_pin']}, {check['before_pin']}")
                after = check["after"] if after is None else max(after, check["after"])
                before = check["before"] if before is None else max(before, check["before"])

        # The same gaps bounded from the extremes alone, without setup and hold times
        def insertion(label, side):
            values = [figures[label]["clock"][(clock, sinks)][side] for clock in CLOCKS for sinks in SINKS]
            return max(values) if side == "greatest" else min(values)
        bound_after = max(insertion(label, "greatest") - figures[label]["arrival"][control]["earliest"]
                          for label in ("SS", "FF"))
        bound_before = max(figures[label]["arrival"][control]["latest"] - insertion(label, "least")
                           for label in ("SS", "FF"))
        stop[control] = (max(after, bound_after), max(before, bound_before))
    lines.append("")

    lines.append("Clock stop around a change of each control, both clocks stopped:")
    table = [f"{'control':<10} {'change after last edge':>23} {'next edge after change':>23}"]
    for control in CONTROLS:
        after, before = stop[control]
        table.append(f"{control:<10} {after:>20.1f} ps {before:>20.1f} ps")
    lines.extend(table)
    lines.append("")
    lines.append("A change must reach no enable pin before the last edge has reached that pin's register or gate,")
    lines.append("and must have settled at every pin before the next edge arrives there. Each figure is the larger")
    lines.append("of the worst check above and the bound from the extremes (greatest insertion less earliest")
    lines.append("arrival, latest arrival less least insertion), over both corners. A negative figure allows the")
    lines.append("change that much before the edge.")

    with open(options.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(table))
    return 0


if __name__ == "__main__":
    sys.exit(main())

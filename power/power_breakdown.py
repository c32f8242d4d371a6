#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_breakdown.py : power split, clock gating and SLVT figures
# ----------------------------------------------------------------

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import macro_power  # noqa: E402

LARGE_GATE = 32


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# ================================================================
# Readers
# ================================================================

def read_liberty(paths):
    """Pin directions, areas and kinds of every cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "area": 0.0, "icg": False, "flop": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    cell["pins"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and pin is None:
                    cell["area"] = float(match.group(1))
                if "clock_gating_integrated_cell" in line:
                    cell["icg"] = True
                if re.match(r"\s*ff\s*\(", line):
                    cell["flop"] = True
    return cells


def read_netlist(path):
    """Instances with their cell and pin nets, from a flat netlist."""
    text = Path(path).read_text()
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            pins[pin] = net.replace("\\", "").replace(" ", "")
        instances[name.lstrip("\\")] = {"cell": cell, "pins": pins}
    return instances


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\$", "$").replace("\\", "")


def read_activity(path):
    """Toggles per second and duty by pin (INSTANCE.PIN) or port."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or line.startswith("#"):
                continue
            rows[fields[0]] = dict(zip(header, fields))
    return rows


# ================================================================
# Clock tracing
# ================================================================

def drivers_of(instances, cells):
    drivers = {}
    for name, inst in instances.items():
        pins = cells.get(inst["cell"], {}).get("pins", {})
        for pin, net in inst["pins"].items():
            if pins.get(pin) == "output":
                drivers[net] = (name, pin)
    return drivers


def trace_clock(net, instances, drivers, cells, network):
    """Nearest gate and the root port behind a clock net."""
    gate = None
    seen = 0
    while seen < 200:
        seen += 1
        if net not in drivers:
            return gate, net
        name, _ = drivers[net]
        inst = instances[name]
        kind = cells.get(inst["cell"], {})
        if kind.get("icg"):
            gate = gate or name
            network["icg"].add(name)
            net = inst["pins"]["CLK"]
        elif re.match(r"(BUF|INV|HB)", inst["cell"]):
            network["tree"].add(name)
            net = inst["pins"]["A"]
        else:
            return gate, f"other:{inst['cell']}"
    return gate, "loop"


def enable_source(net, instances, drivers):
    """The net behind the buffers and inverters on a gate's enable."""
    for _ in range(50):
        if net not in drivers:
            return net
        inst = instances[drivers[net][0]]
        if not re.match(r"(BUF|INV|HB)", inst["cell"]):
            return net
        net = inst["pins"]["A"]
    return net


def register_name(instance):
    """Register of a flop, with every index folded."""
    name = re.sub(r"\$_.*$", "", instance)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(\[\*\])+$", "", name)


# ================================================================
# Report
# ================================================================

def main():
    parser = argparse.ArgumentParser(description="power split, clock gating and SLVT figures")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--activity", required=True, help="activity.tcl of the same run")
    parser.add_argument("--flops", required=True, help="register table of flop_power.tcl")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="flow settings with macro_power")
    parser.add_argument("--groups", type=int, default=25, help="ungated register groups to list")
    args = parser.parse_args()

    macro_mw = {cell: watts * 1e3 for cell, watts in macro_power.specified_power(args.settings).items()}
    cells = read_liberty(args.liberty)
    macro_energy = {}
    for path in args.liberty:
        name = Path(path).name.split(".")[0]
        if name in macro_mw:
            macro_energy[name] = macro_power.clock_energy(path)
    instances = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    table = read_table(args.table)
    flop_table = read_table(args.flops)
    drivers = drivers_of(instances, cells)
    core_hz = activity["core_clk"][0] / 2
    ring_hz = activity["ring_clk"][0] / 2

    def power(name, column):
        return float(table[name][column]) if name in table else 0.0

    # Clock sinks: registers, gates and macros
    network = {"icg": set(), "tree": set()}
    flops = {}
    for name, inst in instances.items():
        kind = cells.get(inst["cell"], {})
        if kind.get("flop"):
            gate, root = trace_clock(inst["pins"]["CLK"], instances, drivers, cells, network)
            flops[name] = {"gate": gate, "root": root}
        elif kind.get("icg"):
            trace_clock(inst["pins"]["CLK"], instances, drivers, cells, network)
        elif inst["cell"] in macro_mw:
            trace_clock(inst["pins"]["clk"], instances, drivers, cells, network)

    # ------------------------------------------------------------
    # Power split
    # ------------------------------------------------------------
    groups = defaultdict(lambda: [0.0, 0.0, 0.0])
    macro_clock_w = 0.0
    for name, row in table.items():
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        cell = row["cell"]
        if cell in macro_mw:
            group = "macros"
            clock_pin = activity.get(f"{name}.clk", (0.0, 0.0))[0] / 2
            macro_clock_w += clock_pin * macro_energy[cell]
        elif name in network["icg"] or cells.get(cell, {}).get("icg"):
            group = "clock gates"
        elif name in network["tree"]:
            group = "clock buffers and inverters"
        elif name in flops:
            group = "registers"
        else:
            group = "combinational and other"
        groups[group][0] += internal
        groups[group][1] += switching
        groups[group][2] += leakage

    print("== Power split (mW): internal, switching, leakage, total")
    total = 0.0
    for group in ("macros", "clock buffers and inverters", "clock gates", "registers", "combinational and other"):
        internal, switching, leakage = groups[group]
        total += internal + switching + leakage
        print(f"  {group:<30} {internal * 1e3:8.3f} {switching * 1e3:8.3f} {leakage * 1e3:8.3f} "
              f"{(internal + switching + leakage) * 1e3:8.3f}")
    macro_count = defaultdict(int)
    for row in table.values():
        if row["cell"] in macro_mw:
            macro_count[row["cell"]] += 1
    added = sum(macro_mw[cell] * count for cell, count in macro_count.items())
    print(f"  {'table total':<30} {total * 1e3:35.3f}")
    print(f"  {'added per-macro power':<30} {added:35.3f}")
    print(f"  {'with the added power':<30} {total * 1e3 + added:35.3f}")
    print(f"  macro clock pins: {macro_clock_w * 1e3:.3f} mW")
    print(f"  counts: {len(network['tree'])} clock buffers and inverters, {len(network['icg'])} gates in clock paths, "
          f"{len(flops)} registers")

    clock_internal = sum(float(row["clock_internal_w"]) for row in flop_table.values())
    flop_internal = sum(float(row["internal_w"]) for row in flop_table.values())
    flop_switching = sum(float(row["switching_w"]) for row in flop_table.values())
    flop_leakage = sum(float(row["leakage_w"]) for row in flop_table.values())
    print(f"  registers: clock-pin internal {clock_internal * 1e3:.3f}, other internal "
          f"{(flop_internal - clock_internal) * 1e3:.3f}, switching (Q nets) {flop_switching * 1e3:.3f}, "
          f"leakage {flop_leakage * 1e3:.3f}")
    table_registers = sum(groups["registers"])
    print(f"  registers in the split script {((flop_internal + flop_switching + flop_leakage)) * 1e3:.3f} mW, "
          f"in the sign-off table {table_registers * 1e3:.3f} mW")
    print(f"  core clock {core_hz / 1e6:.2f} MHz, ring clock {ring_hz / 1e6:.2f} MHz in the workload run")

    # ------------------------------------------------------------
    # Macro access from the activity
    # ------------------------------------------------------------
    print("\n== Macro ce_in duty and clk edges per cycle (activity file)")
    for name in sorted(row for row in table if table[row]["cell"] in macro_mw):
        enable = activity.get(f"{name}.ce_in")
        clock = activity.get(f"{name}.clk")
        print(f"  {name:<70} ce_in duty {enable[1]:.4f}  ce_in toggles/cycle {enable[0] / core_hz:.4f}  "
              f"clk edges/cycle {clock[0] / 2 / core_hz:.4f}")

    # ------------------------------------------------------------
    # Gating coverage
    # ------------------------------------------------------------
    print("\n== Register clock gating")
    by_root = defaultdict(lambda: [0, 0])
    for flop in flops.values():
        by_root[flop["root"]][0] += 1
        by_root[flop["root"]][1] += flop["gate"] is not None
    gated = sum(1 for flop in flops.values() if flop["gate"])
    print(f"  {gated} of {len(flops)} registers behind a gate ({100 * gated / len(flops):.1f}%)")
    for root, (count, behind) in sorted(by_root.items()):
        print(f"  root {root:<24} {count:6d} registers, {behind:6d} gated")

    clock_pin = {name: float(row["clock_internal_w"]) for name, row in flop_table.items()}
    gated_clock = sum(clock_pin.get(name, 0.0) for name, flop in flops.items() if flop["gate"])
    ungated_clock = sum(clock_pin.get(name, 0.0) for name, flop in flops.items() if not flop["gate"])
    print(f"  clock-pin internal power: {gated_clock * 1e3:.3f} mW behind gates, {ungated_clock * 1e3:.3f} mW without")
    agree = 0
    for name, flop in flops.items():
        root_hz = activity.get(flop["root"], (0.0, 0.0))[0]
        seen_hz = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        agree += (seen_hz < root_hz) == (flop["gate"] is not None)
    print(f"  clock pins that toggle less than their root: {agree} of {len(flops)} agree with the trace")

    fanout = defaultdict(list)
    for name, flop in flops.items():
        if flop["gate"]:
            fanout[flop["gate"]].append(name)
    all_gates = sorted(fanout, key=lambda gate: -len(fanout[gate]))
    large = [gate for gate in all_gates if len(fanout[gate]) >= LARGE_GATE]

    def enable(gate):
        return activity.get(f"{gate}.ENA", (0.0, float("nan")))[1]

    def pulses(gate):
        return activity.get(f"{gate}.GCLK", (0.0, 0.0))[0] / 2 / core_hz

    weighted = sum(enable(gate) * len(fanout[gate]) for gate in large)
    weight = sum(len(fanout[gate]) for gate in large)
    all_weighted = sum(enable(gate) * len(fanout[gate]) for gate in all_gates)
    print(f"  {len(fanout)} gates drive registers, {len(large)} of them {LARGE_GATE} or more "
          f"({weight} registers); flop-weighted ENA duty {weighted / max(weight, 1):.4f} over those, "
          f"{all_weighted / max(gated, 1):.4f} over all gated registers")
    print(f"  {'gate':<60} {'flops':>5} {'ENA duty':>8} {'GCLK/cycle':>10}  register")
    for gate in all_gates[:20]:
        names = sorted({register_name(name) for name in fanout[gate]})
        label = names[0] + (f" (+{len(names) - 1})" if len(names) > 1 else "")
        print(f"  {gate:<60} {len(fanout[gate]):5d} {enable(gate):8.4f} {pulses(gate):10.4f}  {label}")

    sources = defaultdict(list)
    for gate in all_gates:
        sources[enable_source(instances[gate]["pins"]["ENA"], instances, drivers)].append(gate)
    print(f"\n  {len(sources)} enable nets behind the {len(all_gates)} gates; the largest by registers:")
    print(f"  {'enable net':<40} {'gates':>5} {'flops':>5} {'ENA duty':>8}  register")
    ranked = sorted(sources.items(), key=lambda item: -sum(len(fanout[gate]) for gate in item[1]))
    for net, gates in ranked[:20]:
        names = sorted({register_name(name) for gate in gates for name in fanout[gate]})
        label = names[0] + (f" (+{len(names) - 1})" if len(names) > 1 else "")
        count = sum(len(fanout[gate]) for gate in gates)
        print(f"  {net:<40} {len(gates):5d} {count:5d} {enable(gates[0]):8.4f}  {label}")
    big = [gates for _, gates in ranked if sum(len(fanout[gate]) for gate in gates) >= LARGE_GATE]
    big_flops = sum(len(fanout[gate]) for gates in big for gate in gates)
    big_weighted = sum(enable(gate) * len(fanout[gate]) for gates in big for gate in gates)
    print(f"  {len(big)} enable nets with {LARGE_GATE} registers or more ({big_flops} registers), "
          f"flop-weighted ENA duty {big_weighted / max(big_flops, 1):.4f}")

    # ------------------------------------------------------------
    # Ungated registers by register name
    # ------------------------------------------------------------
    print("\n== Ungated registers by register (Q toggles per own clock cycle)")
    ungated = defaultdict(list)
    for name, flop in flops.items():
        if not flop["gate"]:
            ungated[(register_name(name), flop["root"])].append(name)
    print(f"  {sum(len(names) for names in ungated.values())} registers in {len(ungated)} groups")
    kinds_total = defaultdict(lambda: [0, 0.0])
    for names in ungated.values():
        for name in names:
            kind = re.search(r"\$_(\w+?)_", name).group(1) if "$_" in name else "?"
            kinds_total[kind][0] += 1
            kinds_total[kind][1] += clock_pin.get(name, 0.0)
    for kind, (count, watts) in sorted(kinds_total.items(), key=lambda item: -item[1][0]):
        print(f"  kind {kind:<8} {count:5d} registers, clock-pin internal {watts * 1e3:.3f} mW")
    print(f"  {'register':<72} {'root':<9} {'flops':>5} {'Q/cycle':>8} {'still':>6} {'mW':>7} {'CLK mW':>7}  kind")
    for (register, root), names in sorted(ungated.items(), key=lambda item: -len(item[1]))[:args.groups]:
        hertz = ring_hz if root == "ring_clk" else core_hz
        rates = []
        for name in names:
            pin = "QN" if f"{name}.QN" in activity else "Q"
            rates.append(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] / hertz)
        still = sum(1 for rate in rates if rate == 0)
        watts = sum(power(name, "total_w") for name in names)
        clock_watts = sum(clock_pin.get(name, 0.0) for name in names)
        kinds = sorted({re.search(r"\$_(\w+?)_", name).group(1) if "$_" in name else "?" for name in names})
        print(f"  {register:<72} {root:<9} {len(names):5d} {sum(rates) / len(rates):8.4f} {still:6d} "
              f"{watts * 1e3:7.3f} {clock_watts * 1e3:7.3f}  {','.join(kinds)}")

    # ------------------------------------------------------------
    # Threshold voltage
    # ------------------------------------------------------------
    print("\n== Threshold voltage (placed cells without fill and decap)")
    counts = defaultdict(int)
    areas = defaultdict(float)
    leakage = defaultdict(float)
    for name, inst in instances.items():
        cell = inst["cell"]
        if cell.startswith(("FILLER", "DECAP")):
            continue
        flavour = "SLVT" if cell.endswith("_SL") else "LVT" if cell.endswith("_L") else \
            "RVT" if cell.endswith("_R") else "macro"
        counts[flavour] += 1
        areas[flavour] += cells.get(cell, {}).get("area", 0.0)
        leakage[flavour] += power(name, "leakage_w")
    all_cells = sum(counts.values())
    all_area = sum(area for flavour, area in areas.items() if flavour != "macro")
    for flavour in sorted(counts):
        print(f"  {flavour:<6} {counts[flavour]:7d} cells ({100 * counts[flavour] / all_cells:5.2f}%), "
              f"{areas[flavour]:10.1f} um2, leakage {leakage[flavour] * 1e3:7.3f} mW")
    print(f"  SLVT area share of standard cells {100 * areas['SLVT'] / all_area:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

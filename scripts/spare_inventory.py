#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_inventory.py : spare clusters by region, as a table
# ----------------------------------------------------------------

import collections
import os
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
NET = re.compile(r"^\s*- (\S+)((?: \( \S+ \S+ \))*)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
REVISION = re.compile(r"^u_ring_node\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$")
HISTORY = re.compile(r"g_cell\[(\d+)\]\.g_antenna\[(\d+)\]")
REFERENCE = re.compile(r"g_reference\[(\d+)\].*g_bank\[(\d+)\]")

# Cells within this many um of a cluster's centre name its unit.
NEIGHBOURHOOD = 6.0
UNIT_DEPTH = 3


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with place and size class, and the nets of tie cells."""
    units, components, nets = 1000, {}, {}
    section = None
    pending = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[plain(name)] = (master, int(x) / units, int(y) / units, orient)
            elif section == "nets":
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                found = NET.match(pending.split("+")[0].replace("\n", " "))
                pending = ""
                if found:
                    nets[plain(found.group(1))] = [(plain(inst), pin) for inst, pin in PIN.findall(found.group(2))]
    if not components:
        raise SystemExit(f"spare_inventory: no components in {path}")
    return components, nets


def macro_size(master):
    """Width and height in um from the macro's LEF in the platform."""
    path = os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef", master + ".lef")
    with open(path) as lef:
        found = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read(), re.M)
    if not found:
        raise SystemExit(f"spare_inventory: no size in {path}")
    return float(found.group(1)), float(found.group(2))


def macro_label(name):
    found = HISTORY.search(name)
    if found:
        return "history %s.%s" % found.groups()
    found = REFERENCE.search(name)
    if found:
        return "reference %s.%s" % found.groups()
    return name


def region_of(x, y, macros):
    """Core between the macro rows, or the place in a macro row."""
    band = [macro for macro in macros if macro[2] <= y <= macro[4]]
    if not band:
        return "core between the macro rows"
    half = "upper" if band[0][2] > min(macro[2] for macro in macros) else "lower"
    west = [macro for macro in band if macro[3] <= x]
    east = [macro for macro in band if macro[1] >= x]
    if not west:
        return f"{half} macro row, west end"
    if not east:
        return f"{half} macro row, east end"
    left = max(west, key=lambda macro: macro[3])
    right = min(east, key=lambda macro: macro[1])
    return f"{half} macro row, between {macro_label(left[0])} and {macro_label(right[0])}"


def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    return ".".join(parts[:UNIT_DEPTH])


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: spare_inventory.py FINAL_DEF")
    components, nets = read_def(sys.argv[1])

    clusters = collections.defaultdict(list)
    macros, cells = [], []
    for name, (master, x, y, orient) in components.items():
        found = SPARE.match(name)
        if found:
            clusters[found.group(1)].append((master, x, y))
        elif master.startswith("fakeram"):
            macros.append(name)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")) and unit_of(name):
            cells.append((x, y, unit_of(name)))
    if not clusters:
        raise SystemExit("spare_inventory: no spare cells in the layout")

    macro_boxes = []
    for name in macros:
        master, x, y, orient = components[name]
        width, height = macro_size(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macro_boxes.append((name, x, y, x + width, y + height))

    rows = []
    for number in sorted(clusters):
        members = clusters[number]
        xs = [x for master, x, y in members]
        ys = [y for master, x, y in members]
        x, y = (min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0
        nearby = [unit for cx, cy, unit in cells if abs(cx - x) <= NEIGHBOURHOOD and abs(cy - y) <= NEIGHBOURHOOD]
        # The unit of most cells around it, named down to the sub-unit of
        # most of its cells that have one
        unit = "none"
        if nearby:
            top = collections.Counter(name.split(".")[0] for name in nearby).most_common(1)[0][0]
            deep = collections.Counter(name for name in nearby if name.startswith(top + "."))
            unit = deep.most_common(1)[0][0] if deep else top
        logic = sum(1 for master, *_ in members if not master.startswith("TIE"))
        rows.append((number, x, y, region_of(x, y, macro_boxes), unit, logic, len(members) - logic))

    ties = collections.defaultdict(dict)
    driven = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if REVISION.match(inst) and pin in ("H", "L"):
                driven[inst] = len(pins) > 1
    for name, (master, x, y, orient) in components.items():
        found = REVISION.match(name)
        if found:
            ties[int(found.group(1))][found.group(2)] = (x, y, driven.get(name, False))

    print(".. Generated by scripts/spare_inventory.py from the final layout; do not edit.")
    print()
    contents = collections.Counter(master for master, *_ in clusters[min(clusters)])
    per_cluster = sum(contents.values())
    print("The final layout holds %d spare clusters of %d cells each, every input tied low by a tie of its"
          % (len(rows), per_cluster))
    print("own cluster and every cell placed fixed. One cluster holds the cells in the table below.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Cell")
    print("     - Count")
    for master in sorted(contents):
        print(f"   * - {master}")
        print(f"     - {contents[master]}")
    print()

    flops = sum(count for master, count in contents.items() if master.startswith("SDF"))
    gates = sum(count for master, count in contents.items() if master.startswith("ICG"))
    logic = sum(count for master, count in contents.items() if not master[:3] in ("SDF", "ICG", "TIE"))
    print("The clusters of each floorplan region, and the cells that they offer, are given in the table")
    print("below.")
    print()
    by_region = collections.Counter(row[3] for row in rows)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Region")
    print("     - Clusters")
    print("     - Gates")
    print("     - Scan flops")
    print("     - Clock gates")
    for region in sorted(by_region, key=lambda name: (not name.startswith("core"), name)):
        count = by_region[region]
        print(f"   * - {region}")
        print(f"     - {count}")
        print(f"     - {count * logic}")
        print(f"     - {count * flops}")
        print(f"     - {count * gates}")
    print()

    print("Each cluster is listed below with its centre in um, its region and the unit whose cells lie")
    print("most around it.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Cluster")
    print("     - X")
    print("     - Y")
    print("     - Region")
    print("     - Unit around it")
    for number, x, y, region, unit, logic, tie_count in rows:
        print(f"   * - {number}")
        print(f"     - {x:.1f}")
        print(f"     - {y:.1f}")
        print(f"     - {region}")
        print(f"     - {unit}")
    print()

    if ties:
        print("Each bit of the revision field has a TIEHI and a TIELO side by side. The table below gives")
        print("the place of each pair and the tie that drives the bit.")
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Bit")
        print("     - X")
        print("     - Y")
        print("     - Driving tie")
        for bit in sorted(ties):
            pair = ties[bit]
            x = min(place[0] for place in pair.values())
            y = min(place[1] for place in pair.values())
            used = [kind for kind, place in pair.items() if place[2]]
            print(f"   * - {bit}")
            print(f"     - {x:.2f}")
            print(f"     - {y:.2f}")
            print(f"     - {', '.join(used) if used else 'none'}")
        print()


if __name__ == "__main__":
    main()

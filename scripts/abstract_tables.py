#!/usr/bin/env python3
# ----------------------------------------------------------------
# abstract_tables.py : pin, track and strap tables from a LEF
# ----------------------------------------------------------------

import argparse
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_abstract import LefError, pick_macro, read_lef

# Signal pin groups in table order: (label in the table, name in the
# text, exact base names, base name prefixes)
GROUPS = (
    (r"pilot\_", "the pilot pins", (), ("pilot_",)),
    (r"fe_c0\_, eq_c0\_", "cell 0's pins", (), ("fe_c0_", "eq_c0_")),
    (r"fe_c1\_, eq_c1\_", "cell 1's pins", (), ("fe_c1_", "eq_c1_")),
    ("fe_update", "fe_update", ("fe_update",), ()),
    ("eq_valid", "eq_valid", ("eq_valid",), ()),
    (r"ring_in\_, ring_out\_, scan\_, core_clk, ring_clk, core_rst_n, ring_rst_n", "the south pins",
     ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n"), ("ring_in_", "ring_out_", "scan_")),
)
SUPPLIES = (("VDD", "POWER"), ("VSS", "GROUND"))
STRAP_LAYER = "M9"
TRACK_LAYER = "M7"
EDGES = ("West", "East", "South", "North")
MILLI = Decimal("0.001")


class TableError(Exception):
    pass


def um(value):
    return str(value.quantize(MILLI))


def list_table(widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


# ================================================================
# Signal pins
# ================================================================

def group_of(name):
    base = name.split("[")[0]
    for index, (_, _, names, prefixes) in enumerate(GROUPS):
        if base in names or base.startswith(prefixes):
            return index
    return None


def edge_of(name, rect, width, height):
    x_low, y_low, x_high, y_high = rect
    edges = [edge for edge, touches in zip(EDGES, (x_low == 0, x_high == width, y_low == 0, y_high == height))
             if touches]
    if len(edges) != 1:
        raise TableError(f"pin {name} touches {len(edges)} die edges")
    return edges[0]


def signal_groups(macro, width, height):
    groups = [{"pins": 0, "edges": set(), "layers": set(), "centres": []} for _ in GROUPS]
    strays = []
    for name, pin in macro["pins"].items():
        if pin["fields"].get("USE") in ("POWER", "GROUND"):
            continue
        index = group_of(name)
        if index is None:
            strays.append(name)
            continue
        if not pin["shapes"]:
            raise TableError(f"pin {name} has no shape")
        group = groups[index]
        group["pins"] += 1
        for layer, kind, _, values in pin["shapes"]:
            if kind != "RECT":
                raise TableError(f"pin {name} has a {kind} shape")
            edge = edge_of(name, values, width, height)
            group["edges"].add(edge)
            group["layers"].add(layer)
            along = (values[1] + values[3]) / 2 if edge in ("West", "East") else (values[0] + values[2]) / 2
            group["centres"].append(along)
    if strays:
        raise TableError(f"pins that fit no group ({len(strays)}): {', '.join(sorted(strays)[:8])}")

    for (label, _, _, _), group in zip(GROUPS, groups):
        if not group["pins"]:
            raise TableError(f"no pin of group {label}")
        for field in ("edges", "layers"):
            if len(group[field]) != 1:
                raise TableError(f"group {label} lies on {len(group[field])} {field}: "
                                 f"{', '.join(sorted(group[field]))}")
        group["edge"] = group["edges"].pop()
        group["layer"] = group["layers"].pop()
        group["low"] = min(group["centres"])
        group["high"] = max(group["centres"])
    return groups


def single_pin_notes(groups):
    """Where each lone pin stands against the spans of the groups on its edge."""
    places = {}
    for (_, name, _, _), group in zip(GROUPS, groups):
        if group["pins"] != 1:
            continue
        spans = [(other["low"], other["high"], other_name)
                 for (_, other_name, _, _), other in zip(GROUPS, groups)
                 if other["pins"] > 1 and other["edge"] == group["edge"]]
        position = group["low"]
        inside = [other_name for low, high, other_name in spans if low <= position <= high]
        below = [span for span in spans if span[1] < position]
        above = [span for span in spans if span[0] > position]
        if inside:
            place = f"within the span of {' and '.join(inside)}"
        elif below and above:
            lower = max(below, key=lambda span: span[1])[2]
            upper = min(above, key=lambda span: span[0])[2]
            place = f"between the spans of {lower.replace(' pins', '')} and {upper}"
        elif spans:
            place = f"outside the spans of the other {group['edge'].lower()} pins"
        else:
            continue
        places.setdefault(place, []).append(name)
    notes = []
    for place, names in places.items():
        verb = "lies" if len(names) == 1 else "lie"
        notes.append(f"{' and '.join(names)} {verb} {place}.")
    return notes


def pin_part(macro, width, height):
    groups = signal_groups(macro, width, height)
    rows = [("Pins", "Edge", "Layer", "Count", "Span (um)")]
    order = sorted(range(len(GROUPS)), key=lambda index: EDGES.index(groups[index]["edge"]))
    for index in order:
        group = groups[index]
        axis = "y" if group["edge"] in ("West", "East") else "x"
        if group["pins"] == 1:
            span = f"{axis} = {um(group['low'])}"
        else:
            span = f"{axis} = {um(group['low'])} to {um(group['high'])}"
        rows.append((GROUPS[index][0], group["edge"], group["layer"], f"{group['pins']:,}", span))
    used = {group["edge"] for group in groups}
    for edge in EDGES:
        if edge not in used:
            rows.append(("none", edge, "", "0", ""))

    lines = ["Each signal pin group and its span along its edge, from the centre of its first pin to that of",
             "its last, are given in the table below.", ""]
    lines += list_table((34, 10, 8, 8, 40), rows)
    notes = single_pin_notes(groups)
    if notes:
        lines += [""] + wrap(" ".join(notes))
    return lines


# ================================================================
# Reserved M7 tracks
# ================================================================

def open_tracks(macro, width):
    rects = sorted(values for layer, kind, _, values in macro["obstructions"]
                   if layer == TRACK_LAYER and kind == "RECT")
    if not rects:
        raise TableError(f"no {TRACK_LAYER} obstruction")
    if any(kind != "RECT" for layer, kind, _, _ in macro["obstructions"] if layer == TRACK_LAYER):
        raise TableError(f"{TRACK_LAYER} obstruction holds a shape other than a RECT")

    # A track is open only where no obstruction crosses it at any height.
    gaps = []
    reach = Decimal(0)
    for x_low, _, x_high, _ in rects:
        if x_low > reach:
            gaps.append((reach, x_low))
        reach = max(reach, x_high)
    if reach < width:
        gaps.append((reach, width))
    if len(gaps) < 2:
        raise TableError(f"{len(gaps)} open {TRACK_LAYER} tracks")

    widths = {high - low for low, high in gaps}
    if len(widths) != 1:
        raise TableError(f"open {TRACK_LAYER} tracks of {len(widths)} widths: "
                         f"{', '.join(um(value) for value in sorted(widths))} um")
    centres = [(low + high) / 2 for low, high in gaps]
    steps = {later - earlier for earlier, later in zip(centres, centres[1:])}
    if len(steps) != 1:
        raise TableError(f"open {TRACK_LAYER} tracks at {len(steps)} different spacings")
    return len(gaps), centres[0], centres[-1], steps.pop(), widths.pop()


def track_part(macro, width):
    count, first, last, spacing, opening = open_tracks(macro, width)
    rows = [("Figure", "Value"),
            ("Reserved tracks left open", f"{count:,}"),
            ("Centre of the first", f"x = {um(first)} um"),
            ("Centre of the last", f"x = {um(last)} um"),
            ("Spacing", f"{um(spacing)} um"),
            ("Open width of each", f"{um(opening)} um")]
    lines = [f"The reserved tracks that the abstract leaves open on {TRACK_LAYER} over the full die height,",
             f"read as the gaps in its {TRACK_LAYER} obstruction, are given in the table below.", ""]
    return lines + list_table((50, 50), rows)


# ================================================================
# Power straps
# ================================================================

def straps(macro, name, use):
    pin = macro["pins"].get(name)
    if pin is None:
        raise TableError(f"no pin {name}")
    if pin["fields"].get("USE") != use:
        raise TableError(f"pin {name} is USE {pin['fields'].get('USE', '(none)')}, not {use}")
    rects = []
    for layer, kind, _, values in pin["shapes"]:
        if layer != STRAP_LAYER or kind != "RECT":
            raise TableError(f"pin {name} has a {kind} on {layer}, not only {STRAP_LAYER} straps")
        rects.append(values)
    if len(rects) < 2:
        raise TableError(f"pin {name} has {len(rects)} straps")
    rects.sort()

    widths = {x_high - x_low for x_low, _, x_high, _ in rects}
    heights = {(y_low, y_high) for _, y_low, _, y_high in rects}
    pitches = {later[0] - earlier[0] for earlier, later in zip(rects, rects[1:])}
    for what, values in (("widths", widths), ("vertical extents", heights), ("pitches", pitches)):
        if len(values) != 1:
            raise TableError(f"pin {name} straps at {len(values)} different {what}")
    return rects, widths.pop(), pitches.pop(), heights.pop()


def strap_part(macro):
    rows = [("Pin", "Straps", "Width (um)", "Pitch (um)", "First strap, x (um)", "Last strap, x (um)",
             "y (um)")]
    for name, use in SUPPLIES:
        rects, width, pitch, (y_low, y_high) = straps(macro, name, use)
        rows.append((name, str(len(rects)), um(width), um(pitch),
                     f"{um(rects[0][0])} to {um(rects[0][2])}", f"{um(rects[-1][0])} to {um(rects[-1][2])}",
                     f"{um(y_low)} to {um(y_high)}"))
    others = sorted(name for name, pin in macro["pins"].items()
                    if pin["fields"].get("USE") in ("POWER", "GROUND") and name not in dict(SUPPLIES))
    if others:
        raise TableError(f"supply pins that fit no group: {', '.join(others)}")
    lines = [f"The {STRAP_LAYER} straps of the supply pins are given in the table below.", ""]
    return lines + list_table((8, 8, 10, 10, 22, 22, 20), rows)


# ================================================================
# Output
# ================================================================

def wrap(text, limit=100):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > limit:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + ([line] if line else [])


def tables(lef):
    library = read_lef(lef)
    macro = pick_macro(library, None)
    name = next(iter(library["macros"]))
    size = macro["outline"].get("SIZE", "").split()
    if len(size) != 3 or size[1] != "BY":
        raise TableError(f"SIZE of {name} not read")
    try:
        width, height = Decimal(size[0]), Decimal(size[2])
    except InvalidOperation:
        raise TableError(f"SIZE of {name} not read")
    area = (width * height).quantize(Decimal("0.1"))

    lines = [f".. Generated by scripts/abstract_tables.py from {lef}, not edited by hand",
             "   (make abstract-tables-write).", "",
             ".. begin pins", ""]
    lines += wrap(f"The die of {name} is {um(width)} x {um(height)} um ({area:,} um2) in its abstract, "
                  f"{lef}, and the positions below are in its own coordinates, with the origin at the "
                  f"die's lower left corner.")
    lines += [""] + pin_part(macro, width, height)
    lines += ["", ".. end pins", "", ".. begin tracks", ""]
    lines += track_part(macro, width)
    lines += ["", ".. end tracks", "", ".. begin straps", ""]
    lines += strap_part(macro)
    lines += ["", ".. end straps"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pin, track and strap tables of an abstract LEF.")
    parser.add_argument("lef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        text = tables(arguments.lef)
    except (LefError, TableError) as error:
        print(f"FAIL: {arguments.lef}: {error}")
        return 1
    Path(arguments.output).write_text(text)
    print(f"wrote {arguments.output} from {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_abstract.py : outline, pins and obstructions of two LEFs
# ----------------------------------------------------------------

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

# Pin statements that are read but not compared. Antenna areas follow
# the routing inside the block and change with every layout.
PIN_IGNORED = {"TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
PIN_COMPARED = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN")
OUTLINE_FIELDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


class LefError(Exception):
    pass


# ================================================================
# Reader
# ================================================================

def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        position = 0
        while position < len(line):
            character = line[position]
            if character.isspace():
                position += 1
            elif character == "#":
                break
            elif character == '"':
                end = line.find('"', position + 1)
                if end < 0:
                    raise LefError(f"line {number}: unterminated string")
                tokens.append((line[position:end + 1], number))
                position = end + 1
            else:
                end = position
                while end < len(line) and not line[end].isspace():
                    end += 1
                tokens.append((line[position:end], number))
                position = end
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return self.tokens[-1][1] if self.tokens else 0

    def fail(self, message):
        raise LefError(f"line {self.line()}: {message}")

    def next(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        word = self.tokens[self.index][0]
        self.index += 1
        return word

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def statement(self):
        """Words up to the next ';', the semicolon dropped."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            if word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                return words
            words.append(word)

    def expect_end(self, name):
        word = self.next()
        if word != name:
            self.fail(f"END {name} expected, END {word} found")


def number(reader, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        reader.fail(f"number expected, '{word}' found")


def text_of(value):
    return format(value.normalize(), "f") if isinstance(value, Decimal) else str(value)


def geometry(reader, shapes, layers):
    """Shapes up to END as (layer, kind, mask, coordinates), a rectangle
    with its lower-left corner first."""
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return
        words = reader.statement()
        if word == "LAYER":
            if not words:
                reader.fail("LAYER without a name")
            layer = words[0]
            layers.add(" ".join([layer] + words[1:]))
            continue
        if word in ("WIDTH", "CLASS"):
            continue
        mask = None
        if words[:1] == ["MASK"]:
            mask = words[1]
            words = words[2:]
        if word == "VIA":
            if len(words) != 3:
                reader.fail("VIA needs a point and a name")
            shapes.add((None, "VIA", mask, (number(reader, words[0]), number(reader, words[1]), words[2])))
            continue
        if word not in ("RECT", "POLYGON"):
            reader.fail(f"{word} is not read here")
        if layer is None:
            reader.fail(f"{word} before any LAYER")
        values = tuple(number(reader, value) for value in words)
        if word == "RECT":
            if len(values) != 4:
                reader.fail("RECT needs four numbers")
            x_low, x_high = sorted(values[0::2])
            y_low, y_high = sorted(values[1::2])
            values = (x_low, y_low, x_high, y_high)
        elif len(values) < 6 or len(values) % 2:
            reader.fail("POLYGON needs three or more points")
        shapes.add((layer, word, mask, values))


def read_pin(reader, name):
    pin = {"fields": {}, "shapes": set(), "layers": set(), "ports": 0}
    while True:
        word = reader.next()
        if word == "END":
            reader.expect_end(name)
            return pin
        if word == "PORT":
            pin["ports"] += 1
            geometry(reader, pin["shapes"], pin["layers"])
            continue
        words = reader.statement()
        if word in PIN_COMPARED:
            pin["fields"][word] = " ".join(words)
        elif word not in PIN_IGNORED and not word.startswith("ANTENNA"):
            reader.fail(f"{word} is not read in PIN {name}")


def read_macro(reader, name):
    macro = {"outline": {}, "pins": {}, "obstructions": set(), "obstruction_layers": set()}
    while True:
        word = reader.next()
        if word == "END":
            reader.expect_end(name)
            return macro
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            geometry(reader, macro["obstructions"], macro["obstruction_layers"])
        elif word in OUTLINE_FIELDS:
            words = reader.statement()
            if word in ("ORIGIN", "SIZE", "FOREIGN"):
                words = [text_of(number(reader, value)) if value[:1].isdigit() or value[:1] == "-" else value
                         for value in words]
            macro["outline"][word] = " ".join(words)
        elif word == "PROPERTY":
            reader.statement()
        else:
            reader.fail(f"{word} is not read in MACRO {name}")


def read_lef(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read: {error}")
    tokens = tokenize(text)
    if not tokens:
        raise LefError("empty file")

    reader = Reader(tokens)
    library = {"units": None, "macros": {}}
    while reader.peek() is not None:
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            library["macros"][name] = read_macro(reader, name)
        elif word == "UNITS":
            while reader.peek() != "END":
                words = [reader.next()] + reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    library["units"] = text_of(number(reader, words[2]))
            reader.next()
            reader.expect_end("UNITS")
        elif word == "PROPERTYDEFINITIONS":
            while reader.peek() != "END":
                reader.next()
                reader.statement()
            reader.next()
            reader.expect_end("PROPERTYDEFINITIONS")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif word == "END":
            reader.expect_end("LIBRARY")
            if reader.peek() is not None:
                reader.fail("text after END LIBRARY")
        else:
            reader.fail(f"{word} is not read at library level")
    if not library["macros"]:
        raise LefError("no MACRO")
    return library


# ================================================================
# Comparison
# ================================================================

def shape_text(shape):
    layer, kind, mask, values = shape
    words = [layer or "", kind] + (["MASK", mask] if mask else []) + [text_of(value) for value in values]
    return " ".join(word for word in words if word)


def compare_pins(name, reference, candidate, report):
    for field in PIN_COMPARED:
        old = reference["fields"].get(field, "(none)")
        new = candidate["fields"].get(field, "(none)")
        if old != new:
            report(f"pin {name}: {field} {old} in reference, {new} in candidate")
    if reference["ports"] != candidate["ports"]:
        report(f"pin {name}: {reference['ports']} PORT in reference, {candidate['ports']} in candidate")
    for layer in sorted(reference["layers"] - candidate["layers"]):
        report(f"pin {name}: LAYER {layer} only in reference")
    for layer in sorted(candidate["layers"] - reference["layers"]):
        report(f"pin {name}: LAYER {layer} only in candidate")
    for shape in sorted(reference["shapes"] - candidate["shapes"], key=shape_text):
        report(f"pin {name}: shape {shape_text(shape)} only in reference")
    for shape in sorted(candidate["shapes"] - reference["shapes"], key=shape_text):
        report(f"pin {name}: shape {shape_text(shape)} only in candidate")


def count_by_layer(shapes):
    counts = {}
    for shape in shapes:
        counts[shape[0] or "(via)"] = counts.get(shape[0] or "(via)", 0) + 1
    return counts


def compare_obstructions(reference, candidate, report):
    old, new = reference["obstructions"], candidate["obstructions"]
    old_counts, new_counts = count_by_layer(old), count_by_layer(new)
    old_only, new_only = count_by_layer(old - new), count_by_layer(new - old)
    for layer in sorted(set(old_counts) | set(new_counts)):
        if old_only.get(layer) or new_only.get(layer):
            report(layer, f"OBS {layer}: {old_counts.get(layer, 0)} shapes in reference, "
                   f"{new_counts.get(layer, 0)} in candidate, {old_only.get(layer, 0)} only in reference, "
                   f"{new_only.get(layer, 0)} only in candidate")
    for layer in sorted(reference["obstruction_layers"] - candidate["obstruction_layers"]):
        report(layer, f"OBS LAYER {layer} only in reference")
    for layer in sorted(candidate["obstruction_layers"] - reference["obstruction_layers"]):
        report(layer, f"OBS LAYER {layer} only in candidate")
    return len(old), len(new)


def pick_macro(library, wanted):
    if wanted:
        if wanted not in library["macros"]:
            raise LefError(f"no MACRO {wanted}")
        return library["macros"][wanted]
    if len(library["macros"]) != 1:
        raise LefError(f"{len(library['macros'])} macros, give --macro")
    return next(iter(library["macros"].values()))


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract LEF of a macro with a reference.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", help="macro to compare when a file holds several")
    parser.add_argument("--obs", choices=("compare", "routing", "ignore"), default="compare",
                        help="which obstruction differences fail the comparison: all, those on "
                             "metal and cut layers only, or none")
    arguments = parser.parse_args()

    macros = []
    for path in (arguments.reference, arguments.candidate):
        try:
            library = read_lef(path)
            macro = pick_macro(library, arguments.macro)
        except LefError as error:
            print(f"FAIL: {path}: {error}")
            return 1
        macros.append((library, macro))
    (reference_library, reference), (candidate_library, candidate) = macros

    differences = []

    def report(line):
        differences.append(line)
        print(f"DIFF {line}")

    # Outline
    if reference_library["units"] != candidate_library["units"]:
        report(f"outline: DATABASE MICRONS {reference_library['units']} in reference, "
               f"{candidate_library['units']} in candidate")
    for field in OUTLINE_FIELDS:
        old = reference["outline"].get(field, "(none)")
        new = candidate["outline"].get(field, "(none)")
        if old != new:
            report(f"outline: {field} {old} in reference, {new} in candidate")

    # Pins
    for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
        report(f"pin {name}: only in reference")
    for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
        report(f"pin {name}: only in candidate")
    common = sorted(set(reference["pins"]) & set(candidate["pins"]))
    shapes = 0
    for name in common:
        compare_pins(name, reference["pins"][name], candidate["pins"][name], report)
        shapes += len(reference["pins"][name]["shapes"])

    # Obstructions
    obstruction_differences = []
    ignored = []

    def note(layer, line):
        counted = arguments.obs == "compare" or (
            arguments.obs == "routing" and re.fullmatch(r"(M|V)[0-9]+|\(via\)", layer) is not None)
        if counted:
            obstruction_differences.append(line)
        else:
            ignored.append(line)
        print(f"OBS-DIFF {line}" + ("" if counted else " (not compared)"))

    old_count, new_count = compare_obstructions(reference, candidate, note)
    obstruction_state = "equal"
    if obstruction_differences or ignored:
        obstruction_state = f"{len(obstruction_differences)} differences"
        if ignored:
            obstruction_state += f", {len(ignored)} on layers not compared"
    print(f"obstructions: {old_count} shapes in reference, {new_count} in candidate, {obstruction_state}")

    if not common:
        print("FAIL: no pin in common")
        return 1
    failed = bool(differences) or bool(obstruction_differences)
    if failed:
        print(f"FAIL: {len(differences)} outline and pin differences, "
              f"{len(obstruction_differences)} obstruction differences")
        return 1
    print(f"PASS: {len(common)} pins compared, {shapes} pin shapes compared, outline equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())

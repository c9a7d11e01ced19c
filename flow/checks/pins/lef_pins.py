#!/usr/bin/env python3
# =============================================================================
# lef_pins.py
# Pins and outline of two LEF views compared
# =============================================================================

import argparse
import re
import sys
import time
from decimal import Decimal, InvalidOperation
from pathlib import Path

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)"
MACRO_ATTRIBUTES = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_ATTRIBUTES = ("DIRECTION", "USE", "SHAPE")
SIZE = re.compile(rf"^SIZE ({NUMBER}) BY ({NUMBER})$")
LAYER = re.compile(r"^LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) " + NUMBER + r")?$")
SHAPE = re.compile(r"^(RECT|POLYGON)(?: MASK (\d+))?((?: " + NUMBER + r")+)$")
VIA = re.compile(rf"^VIA(?: MASK \d+)? ({NUMBER}) ({NUMBER}) (\S+)$")
DATABASE = re.compile(r"^DATABASE MICRONS (\d+)$")
MAXIMUM_LISTED = 10


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.ports = []

    def shapes(self):
        return sorted(tuple(sorted(port)) for port in self.ports)

    def shape_count(self):
        return sum(len(port) for port in self.ports)


class Macro:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.size = None
        self.pins = {}
        self.obstruction_shapes = 0


# =============================================================================
# Reader
# =============================================================================

# Lines are read one statement at a time, as every LEF writer in the flow
# puts them. A statement split over lines is reported as unparsed, so the
# check fails rather than reads it wrongly.
def statements(path):
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if text:
            yield number, " ".join(text.rstrip(";").split()), text.endswith(";")


def numbers(text, path, number):
    try:
        return tuple(Decimal(value) for value in text.split())
    except InvalidOperation:
        raise LefError(f"{path}:{number}: bad number in '{text}'")


def plain(word):
    try:
        return format(Decimal(word).normalize(), "f") if re.fullmatch(NUMBER, word) else word
    except InvalidOperation:
        return word


def read_geometry(text, layer, path, number):
    match = SHAPE.match(text)
    if match:
        if layer is None:
            raise LefError(f"{path}:{number}: shape before any LAYER")
        values = numbers(match.group(3), path, number)
        if match.group(1) == "RECT" and len(values) != 4:
            raise LefError(f"{path}:{number}: RECT with {len(values)} numbers")
        if match.group(1) == "POLYGON" and (len(values) < 6 or len(values) % 2):
            raise LefError(f"{path}:{number}: POLYGON with {len(values)} numbers")
        if match.group(1) == "RECT":
            left, bottom, right, top = values
            values = (min(left, right), min(bottom, top), max(left, right), max(bottom, top))
        return (layer, match.group(1), match.group(2) or "", values)
    match = VIA.match(text)
    if match:
        return ("", "VIA " + match.group(3), "", numbers(f"{match.group(1)} {match.group(2)}", path, number))
    return None


def read_lef(path, macro_name):
    if not path.is_file():
        raise LefError(f"missing file {path}")
    database = None
    macro = None
    lines = statements(path)
    for number, text, _ in lines:
        words = text.split()
        if words[0] == "UNITS":
            for number, text, _ in lines:
                if text == "END UNITS":
                    break
                match = DATABASE.match(text)
                if match:
                    database = int(match.group(1))
        elif words[0] == "MACRO" and len(words) == 2:
            if words[1] != macro_name:
                for number, text, _ in lines:
                    if text == f"END {words[1]}":
                        break
                continue
            if macro is not None:
                raise LefError(f"{path}:{number}: second MACRO {macro_name}")
            macro = read_macro(path, lines, macro_name)
        elif words[0] == "END" and words[1:] == ["LIBRARY"]:
            break
    if macro is None:
        raise LefError(f"{path} holds no MACRO {macro_name}")
    if database is None:
        raise LefError(f"{path} gives no DATABASE MICRONS")
    macro.database = database
    return macro


def read_macro(path, lines, macro_name):
    macro = Macro(macro_name)
    for number, text, ended in lines:
        words = text.split()
        if text == f"END {macro_name}":
            if macro.size is None:
                raise LefError(f"{path}:{number}: MACRO {macro_name} has no SIZE")
            return macro
        if words[0] in MACRO_ATTRIBUTES and ended:
            if words[0] == "SIZE":
                match = SIZE.match(text)
                if not match:
                    raise LefError(f"{path}:{number}: unparsed line '{text}'")
                macro.size = numbers(f"{match.group(1)} {match.group(2)}", path, number)
            macro.attributes[words[0]] = " ".join(plain(word) for word in words[1:])
        elif words[0] == "PIN" and len(words) == 2:
            if words[1] in macro.pins:
                raise LefError(f"{path}:{number}: second PIN {words[1]}")
            macro.pins[words[1]] = read_pin(path, lines, words[1])
        elif text == "OBS":
            macro.obstruction_shapes = len(read_port(path, lines, "OBS"))
        else:
            raise LefError(f"{path}:{number}: unparsed line '{text}' in MACRO {macro_name}")
    raise LefError(f"{path} ends inside MACRO {macro_name}")


def read_pin(path, lines, name):
    pin = Pin(name)
    for number, text, ended in lines:
        words = text.split()
        if text == f"END {name}":
            return pin
        if words[0] in PIN_ATTRIBUTES and len(words) == 2 and ended:
            pin.attributes[words[0]] = words[1]
        elif text == "PORT":
            pin.ports.append(read_port(path, lines, f"PIN {name}"))
        else:
            raise LefError(f"{path}:{number}: unparsed line '{text}' in PIN {name}")
    raise LefError(f"{path} ends inside PIN {name}")


def read_port(path, lines, owner):
    shapes = []
    layer = None
    for number, text, ended in lines:
        if text == "END":
            return shapes
        if text in ("CLASS CORE", "CLASS NONE", "CLASS BUMP") and ended:
            continue
        match = LAYER.match(text)
        if match and ended:
            layer = match.group(1)
            continue
        shape = read_geometry(text, layer, path, number) if ended else None
        if shape is None:
            raise LefError(f"{path}:{number}: unparsed line '{text}' in {owner}")
        shapes.append(shape)
    raise LefError(f"{path} ends inside {owner}")


# =============================================================================
# Comparison
# =============================================================================

def shape_text(shape):
    layer, kind, mask, values = shape
    text = " ".join(str(value) for value in values)
    return f"{layer} {kind}{f' MASK {mask}' if mask else ''} {text}".strip()


# The edge that a signal pin's shape touches, for the count of pins on each
# side. Supply stripes cross the block and are counted apart.
def edge(pin, size):
    width, height = size
    if pin.attributes.get("USE") in ("POWER", "GROUND"):
        return "supply"
    for port in pin.ports:
        for layer, kind, mask, values in port:
            if kind != "RECT":
                continue
            left, bottom, right, top = values
            if bottom <= 0:
                return "south"
            if top >= height:
                return "north"
            if left <= 0:
                return "west"
            if right >= width:
                return "east"
    return "inside"


def pin_differences(name, reference, candidate):
    notes = []
    for attribute in PIN_ATTRIBUTES:
        expected = reference.attributes.get(attribute, "-")
        found = candidate.attributes.get(attribute, "-")
        if expected != found:
            notes.append(f"{attribute} {found}, reference {expected}")
    if reference.shapes() != candidate.shapes():
        expected = {shape for port in reference.ports for shape in port}
        found = {shape for port in candidate.ports for shape in port}
        gone = sorted(expected - found)
        new = sorted(found - expected)
        if gone or new:
            notes.append("shapes differ")
            if gone:
                notes.append(f"reference {shape_text(gone[0])}")
            if new:
                notes.append(f"candidate {shape_text(new[0])}")
            if len(gone) + len(new) > 2:
                notes.append(f"{len(gone)} reference and {len(new)} candidate shapes unmatched")
        else:
            notes.append(f"same shapes grouped in {len(candidate.ports)} ports, reference {len(reference.ports)}")
    return notes


def compare(reference, candidate):
    problems = []
    if reference.database != candidate.database:
        problems.append(f"DATABASE MICRONS {candidate.database}, reference {reference.database}")
    for attribute in MACRO_ATTRIBUTES:
        expected = reference.attributes.get(attribute, "-")
        found = candidate.attributes.get(attribute, "-")
        if attribute == "SIZE":
            if reference.size != candidate.size:
                problems.append(f"SIZE {found}, reference {expected}")
        elif expected != found:
            problems.append(f"{attribute} {found}, reference {expected}")

    # Pins in the reference's order, then those that only the candidate has
    pins = []
    for name, pin in reference.pins.items():
        if name not in candidate.pins:
            pins.append((name, ["missing"]))
            continue
        notes = pin_differences(name, pin, candidate.pins[name])
        if notes:
            pins.append((name, notes))
    for name in candidate.pins:
        if name not in reference.pins:
            pins.append((name, ["not in the reference"]))
    return problems, pins


# =============================================================================
# Report
# =============================================================================

def summary_table(reference, candidate):
    def sides(macro):
        counts = {}
        for pin in macro.pins.values():
            side = edge(pin, macro.size)
            counts[side] = counts.get(side, 0) + 1
        return counts

    rows = [("DATABASE MICRONS", str(reference.database), str(candidate.database)),
            ("SIZE", reference.attributes["SIZE"], candidate.attributes["SIZE"]),
            ("Pins", str(len(reference.pins)), str(len(candidate.pins))),
            ("Pin shapes", str(sum(pin.shape_count() for pin in reference.pins.values())),
             str(sum(pin.shape_count() for pin in candidate.pins.values())))]
    reference_sides, candidate_sides = sides(reference), sides(candidate)
    titles = {"north": "Pins on the north edge", "east": "Pins on the east edge", "south": "Pins on the south edge",
              "west": "Pins on the west edge", "inside": "Signal pins off the edges", "supply": "Supply pins"}
    for side, title in titles.items():
        if side in reference_sides or side in candidate_sides:
            rows.append((title, str(reference_sides.get(side, 0)), str(candidate_sides.get(side, 0))))
    rows.append(("OBS shapes, not compared", str(reference.obstruction_shapes), str(candidate.obstruction_shapes)))
    lines = [f"{'Item':28s}  {'Reference':>20s}  {'Candidate':>20s}"]
    lines += [f"{item:28s}  {expected:>20s}  {found:>20s}" for item, expected, found in rows]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--reference", type=Path, required=True)
    parser.add_argument("--candidate", type=Path, required=True)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()
    check = f"lef-pins {args.label}"

    start = time.monotonic()
    out = [f"Pins and outline of MACRO {args.macro}",
           f"Reference: {args.reference}",
           f"Candidate: {args.candidate}", ""]
    try:
        reference = read_lef(args.reference, args.macro)
        candidate = read_lef(args.candidate, args.macro)
    except LefError as error:
        out += [f"FAIL {check}: {error}"]
        passed = False
    else:
        out += ["The two views are summarized as follows.", ""]
        out += summary_table(reference, candidate) + [""]
        problems, pins = compare(reference, candidate)
        for problem in problems:
            out += [f"FAIL {check}: {problem}"]
        for name, notes in pins[:MAXIMUM_LISTED]:
            out += [f"FAIL {check}: pin {name}: " + ", ".join(notes)]
        if len(pins) > MAXIMUM_LISTED:
            out += [f"FAIL {check}: {len(pins) - MAXIMUM_LISTED} more pins differ"]
        passed = not problems and not pins
        if passed:
            out += [f"PASS {check}: SIZE {reference.attributes['SIZE']} and {len(reference.pins)} pins, "
                    "direction, use and shapes exactly as the reference (OBS not compared)"]
        else:
            out += [f"FAIL {check}: {len(problems)} outline and {len(pins)} pin differences (OBS not compared)"]
    out += [f"Comparison took {time.monotonic() - start:.1f} s"]

    text = "\n".join(out) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

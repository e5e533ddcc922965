#!/usr/bin/env python3
"""Whether a chip fits the board of another: the same die, pins and pad places.

Compares the hand-off LEF of the chip with that of the chip it replaces (the macro's size, and
every pin's direction, use, layer and shapes) and the pad ring of their final DEFs (every pad,
corner and I/O filler by name, cell, place and orientation, and every DEF pin by layer, shape
and place). Prints one line per difference and a closing line; exits 1 on any difference, and
on a file that holds no macro, no pin or no pad."""

import argparse
import re
import sys

PAD_CELL = re.compile(r"sg13g2_(IOPad\w*|Corner|Filler\d+)$")


def read_lef(path):
    """The one macro of a LEF: its size and each pin's direction, use and port shapes."""
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    size, pins, pin, layer, macros = None, {}, None, None, 0
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    if macros != 1 or size is None or not pins:
        sys.exit(f"board: {path} holds {macros} macros, size {size} and {len(pins)} pins; one macro with pins is wanted")
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins


def read_def(path):
    """The die, the pad ring's cells and the DEF pins of a DEF."""
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pin_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (die and components and pin_section):
        sys.exit(f"board: {path} has no DIEAREA, COMPONENTS or PINS section")
    pads = {}
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not PAD_CELL.match(words[2]):
            continue
        place = re.search(r"\+\s*(FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not place:
            sys.exit(f"board: {path}: pad {words[1]} has no place")
        pads[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    pins = {}
    for statement in re.split(r"^\s*-\s", pin_section.group(1), flags=re.M)[1:]:
        name = statement.split()[0]
        pins[name] = " ".join(re.sub(r"\+\s*NET\s+\S+", "", statement).split()).rstrip(" ;")
    if not pads or not pins:
        sys.exit(f"board: {path} has {len(pads)} pad ring cells and {len(pins)} pins")
    return " ".join(die.group(1).split()), pads, pins


def compare(kind, ours, theirs, differences):
    for name in sorted(set(ours) | set(theirs)):
        if name not in theirs:
            differences.append(f"{kind} {name}: only in the chip")
        elif name not in ours:
            differences.append(f"{kind} {name}: only in the chip it replaces")
        elif ours[name] != theirs[name]:
            differences.append(f"{kind} {name}: {ours[name]} against {theirs[name]}")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--lef", required=True, help="the chip's hand-off LEF")
parser.add_argument("--against-lef", required=True, help="the hand-off LEF of the chip it replaces")
parser.add_argument("--def", dest="def_file", required=True, help="the chip's final DEF")
parser.add_argument("--against-def", required=True, help="the final DEF of the chip it replaces")
args = parser.parse_args()

differences = []
size, lef_pins = read_lef(args.lef)
their_size, their_lef_pins = read_lef(args.against_lef)
if size != their_size:
    differences.append(f"LEF size: {size} against {their_size}")
compare("LEF pin", lef_pins, their_lef_pins, differences)
die, pads, def_pins = read_def(args.def_file)
their_die, their_pads, their_def_pins = read_def(args.against_def)
if die != their_die:
    differences.append(f"die: {die} against {their_die}")
compare("pad", pads, their_pads, differences)
compare("DEF pin", def_pins, their_def_pins, differences)

for line in differences:
    print(f"board: {line}")
pad_cells = sum(1 for cell, *_ in pads.values() if cell.startswith("sg13g2_IOPad"))
summary = (f"{len(lef_pins)} LEF pins, {pad_cells} pads, {len(pads) - pad_cells} corner and filler cells, "
           f"{len(def_pins)} DEF pins, die {size[0]:g} x {size[1]:g} um")
if differences:
    print(f"board: FAIL, {len(differences)} differences; the chip has {summary}")
    sys.exit(1)
print(f"board: PASS, the same {summary} as the chip it replaces")

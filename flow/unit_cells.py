#!/usr/bin/env python3
"""Cells, flops and standard-cell area of each unit, from a synthesis that kept the units as modules.

The flat synthesis is the one that the flow uses, and it keeps unit names only on registers, clock
gates and SRAMs. Its cells are shared out among the units as well, each logic cell to the unit that
most of its loads belong to, so that both views add up to their own synthesis's totals. The
registers of both must fall into the units alike. Pads and SRAM macros are left out of the cells
and the area.
"""
import argparse
import csv
import re

parser = argparse.ArgumentParser()
parser.add_argument("--units", required=True, help="cell usage by module, from the synthesis with kept units")
parser.add_argument("--units-netlist", required=True, help="netlist of the synthesis with kept units")
parser.add_argument("--flat", required=True, help="cell usage of the flat synthesis")
parser.add_argument("--flat-netlist", required=True, help="netlist of the flat synthesis")
parser.add_argument("--flat-log", required=True, help="log of the flat synthesis, for its register count")
parser.add_argument("--liberty", required=True, help="standard-cell library, which tells the flops")
parser.add_argument("--top", default="muslin_chip")
parser.add_argument("--core", default="muslin_core")
parser.add_argument("--base", help="this table's CSV from another synthesis, for the growth by unit")
parser.add_argument("--base-name", default="base", help="name of the other synthesis in the growth table")
parser.add_argument("--name", default="this", help="name of this synthesis in the growth table")
parser.add_argument("--csv", required=True)
args = parser.parse_args()

MACRO = re.compile(r"^RM_IHPSG13_")
PAD = re.compile(r"^sg13g2_IOPad")


def fail(message):
    raise SystemExit(f"unit_cells: {message}")


def read_library(path):
    flops, stops, outputs = set(), set(), {}
    cell = pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                outputs[cell] = set()
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
            elif cell and re.match(r"\s*ff\s*\(", line):
                flops.add(cell)
                stops.add(cell)
            elif cell and re.match(r"\s*(latch\s*\(|clock_gating_integrated_cell)", line):
                stops.add(cell)
            elif cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    if not flops:
        fail(f"no flop in {path}")
    return flops, stops, outputs


# cell usage report: one section a module, then the whole design
def read_usage(path):
    modules = {}
    section = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            header = re.fullmatch(r"=== (.+) ===", text)
            if header:
                section = {"total": None, "cells": {}, "children": {}}
                modules[header.group(1)] = section
                continue
            if not text or text.startswith("Chip area") or text.startswith("of which"):
                continue
            if section is None:
                fail(f"{path}:{number}: line before the first module: {text}")
            fields = text.split()
            if re.fullmatch(r"\d+ - (ports|port bits|submodules)", " ".join(fields)):
                continue
            if len(fields) == 3 and fields[1] == "-":
                section["children"][fields[2]] = int(fields[0])
            elif len(fields) == 3 and fields[2] == "cells":
                section["total"] = (int(fields[0]), float(fields[1]))
            elif len(fields) == 3 and re.fullmatch(r"\d+", fields[0]):
                section["cells"][fields[2]] = (int(fields[0]), float(fields[1]))
            else:
                fail(f"{path}:{number}: unread line: {text}")
    for name, section in modules.items():
        if section["total"] is None:
            fail(f"{path}: module {name} has no cell total")
        count = sum(n for n, _ in section["cells"].values())
        area = sum(a for _, a in section["cells"].values())
        if count != section["total"][0]:
            fail(f"{path}: module {name} lists {count} cells against its total {section['total'][0]}")
        if abs(area - section["total"][1]) > 0.001 * max(1, len(section["cells"])):
            fail(f"{path}: module {name} lists {area:.3f} um2 against its total {section['total'][1]:.3f}")
    return modules


# instances of each module by their names in a netlist, and every other instance with its nets by pin
def read_netlist(path, modules):
    instances = {}
    cells = []
    module = None
    with open(path) as file:
        text = file.read()
    for block in re.finditer(r"^module\s+([\w$\\]+)(.*?)^endmodule", text, re.M | re.S):
        module = block.group(1)
        instances[module] = []
        for match in re.finditer(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", block.group(2), re.M | re.S):
            kind, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if kind in ("input", "output", "inout", "wire"):
                continue
            if kind in modules:
                instances[module].append((kind, name))
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", connections, re.S):
                pins[pin] = re.findall(r"\\\S+|(?<!['\w])[A-Za-z_][\w$]*(?:\[\d+\])?", expression)
            cells.append((module, kind, name, pins))
    return instances, cells


def measure(cells, flops):
    return {
        "cells": sum(n for cell, (n, _) in cells.items() if not MACRO.match(cell) and not PAD.match(cell)),
        "flops": sum(n for cell, (n, _) in cells.items() if cell in flops),
        "area": sum(a for cell, (_, a) in cells.items() if not MACRO.match(cell) and not PAD.match(cell)),
        "pads": sum(n for cell, (n, _) in cells.items() if PAD.match(cell)),
        "macros": sum(n for cell, (n, _) in cells.items() if MACRO.match(cell)),
    }


flops, stops, outputs = read_library(args.liberty)
units = read_usage(args.units)
flat = read_usage(args.flat)
if args.top not in units:
    fail(f"no module {args.top} in {args.units}")
if args.top not in flat or len(flat) != 1:
    fail(f"{args.flat} is not one flat module {args.top}")

# every kept instance by its path from the top
children, _ = read_netlist(args.units_netlist, set(units))
paths = {}


def walk(module, path):
    paths.setdefault(module, []).append(path)
    for kind, name in children.get(module, []):
        walk(kind, f"{path}{name}.")


walk(args.top, "")
for name in units:
    if name == "design hierarchy":
        continue
    placed = len(paths.get(name, []))
    counted = 1 if name == args.top else sum(units[parent]["children"].get(name, 0) * len(found)
                                             for parent, found in paths.items())
    if placed == 0 or placed != counted:
        fail(f"{args.units_netlist}: {placed} instances of {name}, against {counted} in {args.units}")
prefixes = sorted(((path, name) for name, found in paths.items() for path in found if path),
                  key=lambda item: -len(item[0]))


def owner(name):
    return next((module for path, module in prefixes if name.startswith(path)), args.top)


# flat netlist by unit, logic with the registers it feeds
_, flat_cells = read_netlist(args.flat_netlist, set())
kind_area = {kind: area / count for kind, (count, area) in flat[args.top]["cells"].items()}
drives, loads, assigned = {}, {}, {}
for index, (_, kind, name, pins) in enumerate(flat_cells):
    if kind not in kind_area:
        fail(f"{args.flat_netlist}: {kind} of {name} is not in {args.flat}")
    if kind in stops or MACRO.match(kind) or PAD.match(kind):
        assigned[index] = owner(name)
    elif kind not in outputs:
        fail(f"{kind} of {name} is not in {args.liberty}")
    for pin, nets in pins.items():
        if kind not in stops and pin in outputs.get(kind, ()):
            drives.setdefault(index, []).extend(nets)
        else:
            for net in nets:
                loads.setdefault(net, []).append(index)

for start in range(len(flat_cells)):
    stack = [(start, False)]
    open_cells = set()
    while stack:
        index, ready = stack.pop()
        if index in assigned:
            continue
        following = [load for net in drives.get(index, []) for load in loads.get(net, []) if load != index]
        if not ready:
            if index in open_cells:
                fail(f"{args.flat_netlist}: a loop of logic through {flat_cells[index][2]}")
            open_cells.add(index)
            stack.append((index, True))
            stack.extend((load, False) for load in following if load not in assigned)
            continue
        votes = {}
        for load in following:
            votes[assigned[load]] = votes.get(assigned[load], 0) + 1
        assigned[index] = max(votes, key=lambda module: (votes[module], module)) if votes else args.top
        open_cells.discard(index)

flat_units = {}
for index, (_, kind, name, _) in enumerate(flat_cells):
    if MACRO.match(kind) or PAD.match(kind):
        continue
    figures = flat_units.setdefault(assigned[index], {"cells": 0, "flops": 0, "area": 0.0})
    figures["cells"] += 1
    figures["flops"] += kind in flops
    figures["area"] += kind_area[kind]

# rows by unit, the core's and the chip's own cells after them
rows = []
pads = macros = 0
for name in sorted(paths, key=lambda n: (n == args.top, n == args.core, n)):
    figures = measure(units[name]["cells"], flops)
    count = len(paths[name])
    pads += figures["pads"] * count
    macros += figures["macros"] * count
    spread = flat_units.get(name, {"cells": 0, "flops": 0, "area": 0.0})
    if name == args.top and figures["cells"] == 0 and spread["cells"] == 0:
        continue
    label = f"{name} (own cells)" if name in (args.core, args.top) else name
    rows.append({"unit": label, "module": name, "instances": count,
                 **{key: value * count for key, value in figures.items()},
                 "flat_cells": spread["cells"], "flat_area": spread["area"]})
    if spread["flops"] != figures["flops"] * count:
        fail(f"{name} holds {figures['flops'] * count} flops, the flat netlist {spread['flops']} by their names")

kept = {key: sum(row[key] for row in rows) for key in ("cells", "flops", "area")}
kept.update(pads=pads, macros=macros)
if "design hierarchy" not in units:
    fail(f"{args.units} has no total of the design hierarchy")
whole = measure(units["design hierarchy"]["cells"], flops)
for key in ("cells", "flops", "pads", "macros"):
    if whole[key] != kept[key]:
        fail(f"{args.units}: the units add up to {kept[key]} {key}, the design to {whole[key]}")
if abs(whole["area"] - kept["area"]) > 0.5:
    fail(f"{args.units}: the units add up to {kept['area']:.3f} um2, the design to {whole['area']:.3f}")

# the flat synthesis against its own register count and its share by unit
flat_figures = measure(flat[args.top]["cells"], flops)
with open(args.flat_log) as file:
    match = re.search(r"^registers (\d+)$", file.read(), re.M)
if not match:
    fail(f"no register count in {args.flat_log}")
if int(match.group(1)) != flat_figures["flops"]:
    fail(f"{args.flat} holds {flat_figures['flops']} flops, {args.flat_log} reports {match.group(1)} registers")
if (flat_figures["pads"], flat_figures["macros"]) != (kept["pads"], kept["macros"]):
    fail("the two syntheses hold different pads or SRAMs")
if sum(row["flat_cells"] for row in rows) != flat_figures["cells"]:
    fail(f"the flat netlist's units add up to {sum(row['flat_cells'] for row in rows)} cells, "
         f"{args.flat} to {flat_figures['cells']}")
if abs(sum(row["flat_area"] for row in rows) - flat_figures["area"]) > 0.5:
    fail("the flat netlist's units add up to another area than the flat synthesis")

with open(args.csv, "w", newline="") as file:
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(["unit", "instances", "cells", "flops", "area", "flat_cells", "flat_area"])
    for row in rows:
        writer.writerow([row["unit"], row["instances"], row["cells"], row["flops"], f"{row['area']:.3f}",
                         row["flat_cells"], f"{row['flat_area']:.3f}"])
    writer.writerow(["total", "", kept["cells"], kept["flops"], f"{kept['area']:.3f}",
                     flat_figures["cells"], f"{flat_figures['area']:.3f}"])


def table(header, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                              for index, (item, width) in enumerate(zip(line, widths))).rstrip())
    text.append(rule)
    return "\n".join(text)


def share(part, whole):
    return f"{round(100.0 * part / whole, 1) + 0.0:+.1f}%" if whole else "-"


total = dict(kept, unit="total", instances="", flat_cells=flat_figures["cells"], flat_area=flat_figures["area"])
lines = [[row["unit"], row["instances"], f"{row['flops']:,}", f"{row['cells']:,}", f"{row['area']:,.0f}",
          f"{row['flat_cells']:,}", f"{row['flat_area']:,.0f}"] for row in rows + [total]]
print(table(["Unit", "Instances", "Flops", "Cells", "Area (um2)", "Flat cells", "Flat area (um2)"], lines))
print(f"cells and area without {kept['pads']} pads and {kept['macros']} SRAMs, which bring the flat synthesis to "
      f"{flat_figures['cells'] + kept['pads'] + kept['macros']:,} cells")
print(f"the kept units hold {kept['cells'] - flat_figures['cells']:+,} cells "
      f"({share(kept['cells'] - flat_figures['cells'], flat_figures['cells'])}) and "
      f"{kept['area'] - flat_figures['area']:+,.0f} um2 ({share(kept['area'] - flat_figures['area'], flat_figures['area'])}) "
      f"against the flat synthesis")

# growth against another synthesis, by unit
if args.base:
    with open(args.base) as file:
        base = {row["unit"]: row for row in csv.DictReader(file)}
    lines = []
    for row in rows + [total]:
        before = base.get(row["unit"])
        if before is None:
            fail(f"{args.base} has no row {row['unit']}")
        cells, flop_count, area = int(before["cells"]), int(before["flops"]), float(before["area"])
        flat_cells = int(before["flat_cells"])
        lines.append([row["unit"], f"{cells:,}", f"{row['cells']:,}", share(row["cells"] - cells, cells),
                      f"{flop_count:,}", f"{row['flops']:,}", share(row["flops"] - flop_count, flop_count),
                      f"{area:,.0f}", f"{row['area']:,.0f}", share(row["area"] - area, area),
                      f"{flat_cells:,}", f"{row['flat_cells']:,}", share(row["flat_cells"] - flat_cells, flat_cells)])
    missing = sorted(set(base) - {line[0] for line in lines})
    if missing:
        fail(f"units of {args.base} missing here: {', '.join(missing)}")
    print()
    print(table(["Unit", f"Cells {args.base_name}", f"Cells {args.name}", "Growth",
                 f"Flops {args.base_name}", f"Flops {args.name}", "Growth",
                 f"Area {args.base_name}", f"Area {args.name}", "Growth",
                 f"Flat {args.base_name}", f"Flat {args.name}", "Growth"], lines))

#!/usr/bin/env python3

import argparse
import csv
import math
import os
import re
import sys

PLAN_SIDE = 1590.0
POSITION_TOLERANCE = 0.005
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.04
HALO = 40.0
CHAINS = 8
GRID = 0.005
SPARE_REACH = 150.0
SPARE_SHARE = (0.015, 0.03)
TRUNK_CLEARANCE = 20.0
TOP_SIGNAL_LAYER = "Metal5"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

TABLE = "RM_IHPSG13_1P_512x16_c2_bm_bist"
BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# pads along each edge in the order of increasing x (south, north) or y (west, east)
WEST = (["adc_lo_2", "adc_lo_1", "adc_lo_0", "iovss_w", "iovdd_w", "adc_clk", "vss_w", "vdd_w"]
        + [f"adc_hi_{bit}" for bit in range(12)])
SOUTH = ([f"adc_lo_{bit}" for bit in range(3, 12)]
         + ["iovdd_s", "vdd_s", "vss_s", "iovss_s", "vdd_s2", "vss_s2"])
EAST = (["vdd_e", "vss_e", "spi_sclk", "spi_cs_n", "spi_mosi", "port_ready", "port_valid"]
        + [f"port_data_{bit}" for bit in range(4)] + ["port_clk"]
        + [f"port_data_{bit}" for bit in range(4, 8)]
        + ["spi_miso", "irq", "iovdd_e", "iovss_e"])
NORTH = ["test_mode", "scan_en", "vdd_n", "clk_core", "vss_n", "rst_n", "point_sync", "ref_flag",
         "iovdd_n", "iovss_n"]

# placed position of a point of the master (x, y) in a bounding box of the placed size
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
TURNED = {"W", "E", "FW", "FE"}
# the flow's orientation names as the DEF writes them
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MYR90": "FW", "MXR90": "FE"}


def unescape(name):
    return name.replace("\\", "")


def read_lef(path, macros):
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in macros:
                    macro = None


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "nets": {}, "blockages": [], "regions": {}, "groups": {},
              "special_vias": [], "special_wires": [], "special_nets": {}}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / design["dbu"] for v in die.groups())
    rows = re.findall(r"^ROW \S+ CoreSite (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    design["rows"] = [(int(x) / design["dbu"], int(y) / design["dbu"], int(count) * int(step) / design["dbu"])
                      for x, y, count, step in rows]

    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        component = {"master": words[2], "placed": placed is not None}
        if placed:
            component["x"] = int(placed.group(2)) / design["dbu"]
            component["y"] = int(placed.group(3)) / design["dbu"]
            component["orient"] = placed.group(4)
        design["components"][unescape(words[1])] = component

    for item in statements(text, "NETS"):
        name = unescape(item.split()[1])
        pins = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        routed = re.findall(r"(?:ROUTED|NEW) (\S+)", item)
        design["nets"][name] = {"pins": [(unescape(c), p) for c, p in pins], "layers": set(routed)}

    for item in statements(text, "SPECIALNETS"):
        name = item.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        design["special_nets"][unescape(name)] = [(unescape(c), p) for c, p in pins]
        for layer, x, y, via in re.findall(r"(?:ROUTED|NEW) (\S+) \d+ [^()]*\( (-?\d+) (-?\d+) [^()]*\) (via\S+)", item):
            design["special_vias"].append((name, int(x) / design["dbu"], int(y) / design["dbu"], via))
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) [^()]*\( (-?\d+) (-?\d+) [^()]*\) \( (\S+) (\S+) [^()]*\)", item):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            xs = sorted((int(x1), int(x2)))
            ys = sorted((int(y1), int(y2)))
            rect = ((xs[0] - half) / design["dbu"], (ys[0] - half) / design["dbu"],
                    (xs[1] + half) / design["dbu"], (ys[1] + half) / design["dbu"])
            if xs[0] == xs[1]:
                rect = (rect[0], ys[0] / design["dbu"], rect[2], ys[1] / design["dbu"])
            else:
                rect = (xs[0] / design["dbu"], rect[1], xs[1] / design["dbu"], rect[3])
            design["special_wires"].append((name, layer, rect))

    for item in statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in item:
            continue
        component = re.search(r"\+ COMPONENT (\S+)", item)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        design["blockages"].append({
            "component": unescape(component.group(1)) if component else None,
            "rect": tuple(int(v) / design["dbu"] for v in rect.groups())})

    for item in statements(text, "REGIONS"):
        words = item.split()
        rects = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        design["regions"][words[1]] = {
            "rects": [tuple(int(v) / design["dbu"] for v in rect) for rect in rects],
            "type": (re.search(r"\+ TYPE (\S+)", item) or [None, ""])[1]}

    for item in statements(text, "GROUPS"):
        words = item.split("+")[0].split()
        region = re.search(r"\+ REGION (\S+)", item)
        design["groups"][words[1]] = {"members": [unescape(w) for w in words[2:]],
                                      "region": region.group(1) if region else None}
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def bbox(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_centre(component, macros, pin):
    width, height = macros[component["master"]]["size"]
    x1, y1, x2, y2 = macros[component["master"]]["pins"][pin]["rects"][0]
    px, py = ORIENT[component["orient"]]((x1 + x2) / 2, (y1 + y2) / 2, width, height)
    return component["x"] + px, component["y"] + py


def pin_side(component, macros, pin):
    width, height = macros[component["master"]]["size"]
    x1, y1, x2, y2 = macros[component["master"]]["pins"][pin]["rects"][0]
    px, py = ORIENT[component["orient"]]((x1 + x2) / 2, (y1 + y2) / 2, width, height)
    placed_width, placed_height = (height, width) if component["orient"] in TURNED else (width, height)
    distance = {"west": px, "east": placed_width - px, "south": py, "north": placed_height - py}
    return min(distance, key=distance.get)


def flow_setting(flow_dir, file_name, variable):
    with open(os.path.join(flow_dir, file_name)) as handle:
        match = re.search(rf"^set {variable} (\S+)", handle.read(), re.M)
    return match.group(1) if match else None


def read_chip_settings(path):
    # tables in each column and the flat tables' places, which a chip's settings may give
    settings = {"tables_per_column": None, "flat_tables": []}
    if path is None:
        return settings
    with open(path) as handle:
        text = handle.read()
    per_column = re.search(r"^set tables_per_column (\d+)", text, re.M)
    if per_column:
        settings["tables_per_column"] = int(per_column.group(1))
    flat = re.search(r"^set flat_tables \{(.*)\}\s*$", text, re.M)
    if flat:
        settings["flat_tables"] = [(float(x), float(y), orient)
                                   for x, y, orient in re.findall(r"\{([0-9.]+) ([0-9.]+) (\w+)\}", flat.group(1))]
    return settings


def read_outline(path):
    with open(path) as handle:
        text = handle.read()
    die_side = re.search(r"^set die_side ([0-9.]+)", text, re.M)
    core_box = re.search(r"^set core_box \{([0-9. ]+)\}", text, re.M)
    column_centre = re.search(r"^set column_centre_y ([0-9.]+)", text, re.M)
    if not die_side or not core_box or not column_centre or len(core_box.group(1).split()) != 4:
        return None
    return (float(die_side.group(1)), tuple(float(v) for v in core_box.group(1).split()),
            float(column_centre.group(1)))


def read_pad_table(path):
    with open(path) as handle:
        return [row for row in csv.DictReader(handle)]


def read_bonding_table(path, section):
    # the csv-table of the section, up to the next heading
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^{re.escape(section)}\n=+\n(.*?)(?=^\S[^\n]*\n[=-]{{3,}}\n|\Z)", text, re.S | re.M)
    if not match:
        return []
    rows = []
    for line in match.group(1).splitlines():
        if not re.match(r"^ {3}\d", line):
            continue
        fields = [field.strip().strip("`") for field in line.split(",")]
        rows.append(dict(zip(["pad", "edge", "instance", "signal", "cell", "bond_pad_x_um", "bond_pad_y_um"], fields)))
    return rows


SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
                "sg13g2_IOPadIOVss": "IOVSS"}


def placed_pad_errors(rows, design, macros):
    # every pad of the layout once, numbered anticlockwise from the north end of the west edge,
    # with its cell, its signal, its edge and its bond pad's centre as the table gives them
    components = design["components"]
    pads = {name for name, component in components.items() if component["master"].startswith("sg13g2_IOPad")}
    errors = []
    named = [row.get("instance") for row in rows]
    if sorted(named) != sorted(pads):
        errors.append(f"table names {len(named)} pads, layout has {len(pads)}"
                      f" (missing {sorted(pads - set(named))[:2]}, unknown {sorted(set(named) - pads)[:2]})")
    pad_ports = {}
    for pins in [net["pins"] for net in design["nets"].values()] + list(design["special_nets"].values()):
        ports = [pin for component, pin in pins if component == "PIN"]
        for component, pin in pins:
            if component in pads:
                pad_ports.setdefault(component, set()).update(ports)
    die = design["die"]
    placed = []
    for row in rows:
        name = row.get("instance")
        if name not in pads:
            continue
        try:
            want = (float(row["bond_pad_x_um"]), float(row["bond_pad_y_um"]))
            number = int(row["pad"])
        except (KeyError, TypeError, ValueError):
            errors.append(f"row of {name} unreadable")
            continue
        component = components[name]
        if component["master"] != row.get("cell"):
            errors.append(f"{name} is a {component['master']}, table says {row.get('cell')}")
        signal = SUPPLY_CELLS.get(component["master"])
        if signal is None:
            ports = sorted(pad_ports.get(name, ()))
            signal = ports[0] if len(ports) == 1 else f"ports {ports}"
        if signal != row.get("signal"):
            errors.append(f"{name} carries {signal}, table says {row.get('signal')}")
        x1, y1, x2, y2 = bbox(component, macros)
        distance = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
        edge = min(distance, key=distance.get)
        if edge != row.get("edge"):
            errors.append(f"{name} on the {edge} edge, table says {row.get('edge')}")
        bond = components.get(f"IO_BOND_{name}")
        if bond is None or not bond["placed"]:
            errors.append(f"{name} has no bond pad")
            continue
        bx1, by1, bx2, by2 = bbox(bond, macros)
        centre = ((bx1 + bx2) / 2, (by1 + by2) / 2)
        along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        if (any(abs(a - b) > POSITION_TOLERANCE for a, b in zip(centre, want))
                or abs(along - (want[1] if edge in ("west", "east") else want[0])) > POSITION_TOLERANCE):
            errors.append(f"pad {number} {name} at ({centre[0]:.2f}, {centre[1]:.2f}), table says ({want[0]:g}, {want[1]:g})")
        turn = {"west": (0, -centre[1]), "south": (1, centre[0]), "east": (2, centre[1]), "north": (3, -centre[0])}[edge]
        placed.append((turn, number, name))
    numbers = [number for _, number, _ in sorted(placed)]
    if numbers != list(range(1, len(numbers) + 1)):
        errors.append(f"pad numbers anticlockwise from the north end of the west edge read {numbers[:6]}...")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--outline", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "outline_muslin.tcl"))
    parser.add_argument("--pads", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "pad_ring.csv"))
    parser.add_argument("--tones", type=int, default=3)
    parser.add_argument("--doc", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc",
                                                      "integration.rst"))
    parser.add_argument("--bonding-section", default="Bonding table")
    parser.add_argument("--settings", help="the chip's flow settings, for tables per column and flat tables")
    args = parser.parse_args()

    # the views that the layout is made with
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    macros = {}
    for lef in [os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, "sg13g2_io.lef"),
                os.path.join(platform, "bondpad_70x70.lef"), os.path.join(kit, "sg13g2_sram", "lef", f"{TABLE}.lef"),
                os.path.join(platform, f"{BANK}.lef")]:
        read_lef(lef, macros)
    design = read_def(args.def_file)
    components = design["components"]
    report = Report()

    # flow settings
    halo_setting = flow_setting(args.flow, "macros.tcl", "halo")
    report.check("halo setting", halo_setting is not None and float(halo_setting) == HALO,
                 f"{halo_setting} um, specified {HALO} um")
    layers = flow_setting(args.flow, "settings.tcl", "signal_layers") or ""
    top = layers.split("-")[-1]
    report.check("signal routing layers", top in METALS and METALS.index(top) <= METALS.index(TOP_SIGNAL_LAYER),
                 f"{layers}, top allowed {TOP_SIGNAL_LAYER}")

    unplaced = [name for name, c in components.items() if not c["placed"]]
    report.check("every instance placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    if unplaced:
        return 1

    # core from the rows
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 3.78)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # frozen outline, from the chip's outline file
    die = design["die"]
    outline = read_outline(args.outline)
    if outline is None:
        report.check("outline", False, f"no die_side, core_box and column_centre_y in {args.outline}")
        return 1
    die_side, core_box, column_centre = outline
    report.check("die", all(abs(a - b) <= POSITION_TOLERANCE for a, b in zip(die, (0.0, 0.0, die_side, die_side))),
                 f"({die[0]:.2f}, {die[1]:.2f}) to ({die[2]:.2f}, {die[3]:.2f}), frozen {die_side:.0f} um square")
    report.check("core box", all(abs(a - b) <= POSITION_TOLERANCE for a, b in zip(core, core_box)),
                 "({:.2f}, {:.2f}) to ({:.2f}, {:.2f}), frozen ({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(*core, *core_box))

    # utilization: standard cells and SRAMs over the core, fill and decap excluded
    cell_area = 0.0
    sram_area = 0.0
    for component in components.values():
        master = macros[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            sram_area += width * height
        elif master["class"].startswith("CORE") and not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += width * height
    utilization = (cell_area + sram_area) / (core_width * core_height)
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.1f}% ({cell_area:.0f} um2 cells + {sram_area:.0f} um2 SRAM over "
                 f"{core_width:.1f} x {core_height:.1f} um), target {100 * UTILIZATION:.0f} +- "
                 f"{100 * UTILIZATION_TOLERANCE:.0f} points before the clock tree")

    # pad positions, against the pad ring table and the bonding table of the integration notes
    pad_ring = read_pad_table(args.pads)
    report.check("pad positions", pad_ring and not placed_pad_errors(pad_ring, design, macros),
                 "; ".join(placed_pad_errors(pad_ring, design, macros)[:4])
                 or f"{len(pad_ring)} pads and bond pads where the pad ring table puts them")
    bonding = read_bonding_table(args.doc, args.bonding_section)
    report.check("bonding table", bonding and not placed_pad_errors(bonding, design, macros),
                 "; ".join(placed_pad_errors(bonding, design, macros)[:4])
                 or f"{len(bonding)} rows match the placed pads")

    # pad order and sides
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, component in components.items():
        if not component["master"].startswith("sg13g2_IOPad"):
            continue
        x1, y1, x2, y2 = bbox(component, macros)
        distance = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
        side = min(distance, key=distance.get)
        sides[side].append((x1 if side in ("south", "north") else y1, name.removeprefix("u_pad_")))
    for side, expected in (("west", WEST), ("south", SOUTH), ("east", EAST), ("north", NORTH)):
        found = [name for _, name in sorted(sides[side])]
        report.check(f"pads on the {side} edge", found == expected,
                     f"{len(found)} pads" + ("" if found == expected else f", found {found}"))

    # a strap from the ring to each core supply pad
    for name, component in components.items():
        if component["master"] not in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
            continue
        box = bbox(component, macros)
        nets = {net for net, layer, rect in design["special_wires"]
                if layer in ("TopMetal1", "TopMetal2") and overlaps(box, rect)}
        own = "VDD" if component["master"] == "sg13g2_IOPadVdd" else "VSS"
        report.check(f"supply strap on {name}", own in nets, f"straps of {sorted(nets)}, needs {own}")

    # SRAM places, orientations and pin sides
    scale_x = core_width / PLAN_SIDE
    scale_y = core_height / PLAN_SIDE
    tables = sorted((n for n, c in components.items() if c["master"] == TABLE),
                    key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    banks = sorted((n for n, c in components.items() if c["master"] == BANK),
                   key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    report.check("SRAM count", len(tables) == 2 * args.tones and len(banks) == 2,
                 f"{len(tables)} range-walk tables, {len(banks)} buffer banks, planned {2 * args.tones} and 2")
    chip = read_chip_settings(args.settings)
    per_channel = len(tables) // 2
    per_column = chip["tables_per_column"] or per_channel
    high_column = tables[:per_column]
    low_column = tables[per_channel:per_channel + per_column]
    flat = tables[per_column:per_channel] + tables[per_channel + per_column:]
    table_length = macros[TABLE]["size"][0]
    column_height = per_column * table_length + (per_column - 1) * 40.0
    column_bottom = column_centre - column_height / 2
    for column, (names, plan_x, facing) in enumerate(((high_column, 400.0, "east"),
                                                      (low_column, 1000.0, "west"))):
        for index, name in enumerate(names):
            component = components[name]
            x1, y1, _, _ = bbox(component, macros)
            x = x1 - core[0]
            y = y1 - core[1]
            want_y = column_bottom + index * (table_length + 40.0)
            good = (component["orient"] in TURNED and pin_side(component, macros, "A_ADDR[0]") == facing
                    and abs(x - plan_x * scale_x) <= 1.0 and abs(y - want_y) <= 4.0)
            report.check(f"table {name}", good,
                         f"{component['orient']} pins {pin_side(component, macros, 'A_ADDR[0]')} at core "
                         f"({x:.1f}, {y:.1f}), planned turned, pins {facing} at "
                         f"({plan_x * scale_x:.1f}, {want_y:.1f})")
    bank_width = macros[BANK]["size"][0]
    for name, edge, facing in ((banks[0], "south", "north"), (banks[1], "north", "south")):
        component = components[name]
        x1, y1, x2, y2 = bbox(component, macros)
        x = x1 - core[0]
        at_edge = (y1 - core[1] <= 4.0) if edge == "south" else (core[3] - y2 <= 4.0)
        right_edge = core[2] - x2
        # the bank's west end follows from its width and the 80 um channel, whatever the core's size
        good = (component["orient"] not in TURNED and pin_side(component, macros, "A_ADDR[0]") == facing
                and at_edge and 78.0 <= right_edge <= 82.0)
        report.check(f"bank {name}", good,
                     f"{component['orient']} pins {pin_side(component, macros, 'A_ADDR[0]')} on the {edge} edge, "
                     f"core x {x:.1f} to {x + bank_width:.1f}, {right_edge:.1f} um from the east edge")

    # flat tables between the columns, pins facing the engine, clear of the banks' halos, and the
    # north one east of the clk_core trunk's leg from the pad
    if flat or chip["flat_tables"]:
        report.check("flat tables", len(flat) == len(chip["flat_tables"]),
                     f"{len(flat)} tables outside the columns, {len(chip['flat_tables'])} places in the chip's settings")
    clock = components.get("u_pad_clk_core")
    if flat and len(flat) == len(chip["flat_tables"]) and high_column and low_column and clock:
        high_east = max(bbox(components[n], macros)[2] for n in high_column)
        low_west = min(bbox(components[n], macros)[0] for n in low_column)
        trunk_x = pin_centre(clock, macros, "p2c")[0]
        bank_boxes = sorted((bbox(components[n], macros) for n in banks), key=lambda b: b[1])
        for name, (plan_x, plan_y, plan_orient) in zip(flat, chip["flat_tables"]):
            component = components[name]
            x1, y1, x2, y2 = bbox(component, macros)
            north = (y1 + y2) / 2 > (core[1] + core[3]) / 2
            facing = "south" if north else "north"
            problems = []
            if component["orient"] != DEF_ORIENT.get(plan_orient, plan_orient) or component["orient"] in TURNED:
                problems.append(f"{component['orient']}, planned {plan_orient} flat")
            if pin_side(component, macros, "A_ADDR[0]") != facing:
                problems.append(f"pins {pin_side(component, macros, 'A_ADDR[0]')}, planned {facing}")
            if abs(x1 - core[0] - plan_x) > 1.0 or abs(y1 - core[1] - plan_y) > 4.0:
                problems.append(f"at core ({x1 - core[0]:.1f}, {y1 - core[1]:.1f}), planned ({plan_x:.1f}, {plan_y:.1f})")
            if x1 < high_east + HALO - 0.01 or x2 > low_west - HALO + 0.01:
                problems.append(f"x {x1 - core[0]:.1f} to {x2 - core[0]:.1f} within a column's halo "
                                f"({high_east - core[0]:.1f} to {low_west - core[0]:.1f} between the columns)")
            if north and bank_boxes and y2 > bank_boxes[-1][1] - HALO + 0.01:
                problems.append(f"top at core y {y2 - core[1]:.1f}, above the north bank's halo at {bank_boxes[-1][1] - HALO - core[1]:.1f}")
            if not north and bank_boxes and y1 < bank_boxes[0][3] + HALO - 0.01:
                problems.append(f"foot at core y {y1 - core[1]:.1f}, below the south bank's halo at {bank_boxes[0][3] + HALO - core[1]:.1f}")
            if north and x1 < trunk_x + TRUNK_CLEARANCE:
                problems.append(f"west edge at core x {x1 - core[0]:.1f}, within {TRUNK_CLEARANCE:.0f} um of the clk_core "
                                f"trunk at {trunk_x - core[0]:.1f}")
            report.check(f"flat table {name}", not problems,
                         "; ".join(problems) or
                         f"{component['orient']} pins {facing} at core ({x1 - core[0]:.1f}, {y1 - core[1]:.1f}) to "
                         f"({x2 - core[0]:.1f}, {y2 - core[1]:.1f})"
                         + (f", west edge {x1 - trunk_x:.1f} um east of the clk_core trunk" if north else ""))

    # ADC pins on the west edge and the west half of the south edge
    middle = (die[0] + die[2]) / 2
    adc_pads = {f"u_pad_{name}" for name in WEST + SOUTH if name.startswith("adc_")}
    misplaced = [f"{name} missing" for name in sorted(adc_pads - set(components))]
    edges = {"west": 0, "south": 0}
    south_end = None
    for name in sorted(adc_pads & set(components)):
        x1, y1, x2, y2 = bbox(components[name], macros)
        distance = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
        edge = min(distance, key=distance.get)
        edges[edge] = edges.get(edge, 0) + 1
        if edge == "south" and (south_end is None or x2 > south_end[0]):
            south_end = (x2, name)
        if edge != "west" and not (edge == "south" and x2 <= middle):
            misplaced.append(f"{name} on the {edge} edge at x {x1:.1f} to {x2:.1f}")
    if misplaced:
        detail = "; ".join(misplaced[:4]) + (f" and {len(misplaced) - 4} more" if len(misplaced) > 4 else "")
    elif south_end:
        detail = (f"{edges['west']} on the west edge, {edges['south']} on the south edge, the easternmost "
                  f"({south_end[1]}) ending at x {south_end[0]:.1f}, {middle - south_end[0]:.1f} um west of the middle")
    else:
        detail = f"{edges['west']} on the west edge"
    report.check("ADC pads", not misplaced, detail)

    # clk_core pad between the high-gain column and the north bank, so that its trunk crosses no SRAM
    clock = components.get("u_pad_clk_core")
    if clock is None or not tables or not banks:
        report.check("clk_core pad", False, "no clk_core pad, table or bank in the layout")
    else:
        x1, y1, x2, y2 = bbox(clock, macros)
        distance = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
        edge = min(distance, key=distance.get)
        x, _ = pin_centre(clock, macros, "p2c")
        column_east = max(bbox(components[n], macros)[2] for n in high_column)
        north_bank = max(banks, key=lambda n: bbox(components[n], macros)[3])
        bank_west = bbox(components[north_bank], macros)[0]
        report.check("clk_core pad", edge == "north" and column_east < x < bank_west,
                     f"{edge} edge, core input at core x {x - core[0]:.1f}, gap from the high-gain column to the "
                     f"north bank at core x {column_east - core[0]:.1f} to {bank_west - core[0]:.1f}")

    off_grid = [n for n in tables + banks
                if any(abs(v / GRID - round(v / GRID)) > 1e-6 for v in (components[n]["x"], components[n]["y"]))]
    report.check("SRAMs on the manufacturing grid", not off_grid, f"{GRID} um grid" + (f", off: {off_grid}" if off_grid else ""))

    # halos as placement blockages, and no cell in them
    sram_boxes = {n: bbox(components[n], macros) for n in tables + banks}
    for name, box in sram_boxes.items():
        want = (max(box[0] - HALO, core[0]), max(box[1] - HALO, core[1]),
                min(box[2] + HALO, core[2]), min(box[3] + HALO, core[3]))
        covered = any(b["rect"][0] <= want[0] + 0.01 and b["rect"][1] <= want[1] + 0.01
                      and b["rect"][2] >= want[2] - 0.01 and b["rect"][3] >= want[3] - 0.01
                      for b in design["blockages"])
        report.check(f"halo of {name}", covered, f"{HALO} um placement blockage")
    intruders = []
    for name, component in components.items():
        if not macros[component["master"]]["class"].startswith("CORE"):
            continue
        box = bbox(component, macros)
        if any(overlaps(box, b["rect"]) for b in design["blockages"]):
            intruders.append(name)
    report.check("cells inside halos", not intruders, f"{len(intruders)} {intruders[:3]}")

    # capture fence
    capture = [n for n in components if n.startswith("u_core.u_adc_capture.")]
    group = next((g for g in design["groups"].values() if g["region"] in design["regions"]), None)
    if group is None:
        report.check("capture fence", False, "no region with a group")
    else:
        region = design["regions"][group["region"]]
        box = region["rects"][0]
        outside = [n for n in capture if not (box[0] <= components[n]["x"] and components[n]["x"] < box[2]
                                              and box[1] <= components[n]["y"] and components[n]["y"] < box[3])]
        report.check("capture fence", region["type"] == "FENCE" and set(capture) <= set(group["members"])
                     and not outside and abs(box[0] - core[0]) < 0.01 and abs(box[1] - core[1]) < 0.01,
                     f"{region['type']} at core (0, 0) to ({box[2] - core[0]:.1f}, {box[3] - core[1]:.1f}), "
                     f"{len(capture)} capture cells, {len(outside)} outside")

    # supply vias over each SRAM, at least two places a net
    for name, box in sram_boxes.items():
        counts = {}
        for net, x, y, via in design["special_vias"]:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3] and re.match(r"via[45]_", via):
                counts[net] = counts.get(net, 0) + 1
        good = counts.get("VDD", 0) >= 2 and counts.get("VSS", 0) >= 2
        report.check(f"supply vias on {name}", good, f"VDD {counts.get('VDD', 0)}, VSS {counts.get('VSS', 0)}")

    # scan chains, traced through the nets from adc_hi[k] to port_data[k]
    drivers = {}
    loads = {}
    pin_net = {}
    for net_name, net in design["nets"].items():
        for component, pin in net["pins"]:
            pin_net[(component, pin)] = net_name
            if component == "PIN":
                continue
            master = macros[components[component]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "")
            (drivers if direction == "OUTPUT" else loads).setdefault(net_name, []).append((component, pin))

    def follow(net_name, with_parity=False):
        # the net and those behind the buffers, delay cells and inverters that repair put on it
        seen = {net_name: 0}
        queue = [net_name]
        for net in queue:
            for component, pin in loads.get(net, []):
                master = components[component]["master"]
                output = None
                if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    output, parity = pin_net.get((component, "X")), seen[net]
                elif master.startswith("sg13g2_inv_"):
                    output, parity = pin_net.get((component, "Y")), 1 - seen[net]
                if output and output not in seen:
                    seen[output] = parity
                    queue.append(output)
        return seen if with_parity else queue

    scan_flops = {n for n, c in components.items()
                  if c["master"].startswith("sg13g2_sdfrbp") and not n.startswith("spare_")}
    covered = set()
    lengths = []
    chains = []
    inverting = []
    chain_problems = []
    for k in range(CHAINS):
        net = pin_net.get((f"u_pad_adc_hi_{k}", "p2c"))
        chain = []
        inversions = 0
        while net:
            nets = follow(net, with_parity=True)
            step = [c for n in nets for c, p in loads.get(n, []) if p == "SCD" and c in scan_flops]
            inversions += sum(nets[n] for n in nets for c, p in loads.get(n, []) if p == "SCD" and c in step)
            if not step:
                break
            if len(step) > 1:
                chain_problems.append(f"chain {k} forks at {step[:2]}")
                break
            if step[0] in covered or step[0] in chain:
                chain_problems.append(f"chain {k} meets {step[0]} again")
                break
            chain.append(step[0])
            net = pin_net.get((step[0], "Q"))
        covered.update(chain)
        chains.append(chain)
        inverting.append(inversions)
        lengths.append(len(chain))
        if not chain:
            chain_problems.append(f"chain {k} is empty")
            continue
        last = chain[-1]
        out_nets = follow(pin_net.get((last, "Q")))
        mux = [c for n in out_nets for c, p in loads.get(n, []) if p == "A1"
               and components[c]["master"].startswith("sg13g2_mux2")]
        reaches = any(pin_net.get((m, "X")) in follow(pin_net.get((f"u_pad_port_data_{k}", "c2p")) or "")
                      or pin_net.get((f"u_pad_port_data_{k}", "c2p")) in follow(pin_net.get((m, "X")) or "")
                      for m in mux)
        if not reaches:
            chain_problems.append(f"chain {k} does not reach port_data[{k}]")
        q_loads = [(c, p) for n in follow(pin_net.get((last, "Q"))) for c, p in loads.get(n, [])
                   if p != "SCD" and not components[c]["master"].startswith("sg13g2_buf_")]
        if len(q_loads) == 1 and q_loads[0][1] == "D" and components[q_loads[0][0]]["master"].startswith("sg13g2_sdfrbp"):
            chain_problems.append(f"chain {k} ends on a synchronizer first stage {last}")
    # Each flop's clock edge is the polarity of its clock net from the clock pads, traced through
    # the tree's buffers and inverters, the clock gates and the clock muxes. A flop is not taken
    # as falling-edge because an inverter drives its clock pin: a tree of inverters drives every
    # register so. A flop that the trace reaches at no polarity or at both is a problem.
    polarity = {}
    queue = []
    for pad in ("u_pad_clk_core", "u_pad_adc_clk", "u_pad_spi_sclk"):
        net = pin_net.get((pad, "p2c"))
        if net:
            polarity[net] = {0}
            queue.append(net)
    for net in queue:
        for component, pin in loads.get(net, []):
            master = components[component]["master"]
            output, flip = None, 0
            if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
                output = "X"
            elif master.startswith("sg13g2_inv_") and pin == "A":
                output, flip = "Y", 1
            elif master.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")) and pin == "CLK":
                output = "GCLK"
            elif master.startswith("sg13g2_mux2_") and pin in ("A0", "A1"):
                output = "X"
            output = pin_net.get((component, output)) if output else None
            if output is None:
                continue
            reached = {value ^ flip for value in polarity[net]}
            if not reached <= polarity.setdefault(output, set()):
                polarity[output] |= reached
                queue.append(output)
    edges = {n: polarity.get(pin_net.get((n, "CLK")), set()) for n in scan_flops}
    unclear = sorted(n for n, edge in edges.items() if len(edge) != 1)
    if unclear:
        chain_problems.append(f"{len(unclear)} scan flops with no single clock edge from the clock pads, "
                              f"such as {unclear[:2]}")
    falling = {n for n, edge in edges.items() if edge == {1}}
    for k, chain in enumerate(chains):
        tail = [n in falling for n in chain]
        if True in tail and not all(tail[tail.index(True):]):
            chain_problems.append(f"chain {k} has a falling-edge flop before a rising-edge one")
    missing = scan_flops - covered
    report.check("scan chain count", len(lengths) == CHAINS and all(lengths), f"{len(lengths)} chains")
    report.check("scan chain balance", max(lengths) - min(lengths) <= 1,
                 f"lengths {lengths}, inverting links {inverting}")
    report.check("scan coverage", not missing, f"{len(covered)} of {len(scan_flops)} flops, spares excluded"
                 + (f", missing {sorted(missing)[:3]}" if missing else ""))
    report.check("scan chain ends", not chain_problems,
                 "; ".join(chain_problems) or f"every chain reaches its port mux, {len(falling)} falling-edge flops last")

    # SRAM read paths: each data output drives read registers' D pins and nothing else, antenna diodes aside
    read_problems = []
    farthest_read = (0.0, None)
    read_pins = 0
    for name in tables + banks:
        master = macros[components[name]["master"]]
        for pin in sorted((p for p in master["pins"] if p.startswith("A_DOUT")),
                          key=lambda p: int(re.sub(r"\D", "", p) or 0)):
            read_pins += 1
            net = pin_net.get((name, pin))
            others = [(c, p) for c, p in design["nets"].get(net, {"pins": []})["pins"] if (c, p) != (name, pin)]
            registers = [(c, p) for c, p in others if c != "PIN" and p == "D"
                         and components[c]["master"].startswith(("sg13g2_sdf", "sg13g2_df"))]
            strays = [f"{c}/{p} ({components[c]['master'] if c in components else 'port'})" for c, p in others
                      if (c, p) not in registers and not (c in components and components[c]["master"] == "sg13g2_antennanp")]
            if not registers or strays:
                read_problems.append(f"{name}/{pin} drives {strays or 'no register'}")
            px, py = pin_centre(components[name], macros, pin)
            for register, _ in registers:
                x1, y1, x2, y2 = bbox(components[register], macros)
                distance = abs((x1 + x2) / 2 - px) + abs((y1 + y2) / 2 - py)
                if distance > farthest_read[0]:
                    farthest_read = (distance, f"{name}/{pin}")
    report.check("SRAM read paths", read_pins > 0 and not read_problems,
                 "; ".join(read_problems[:3]) + (f" and {len(read_problems) - 3} more" if len(read_problems) > 3 else "")
                 or f"{read_pins} data outputs straight to their read registers, the farthest "
                    f"{farthest_read[0]:.1f} um away ({farthest_read[1]})")

    # spare groups near every cell
    groups = {}
    for name, component in components.items():
        match = re.match(r"spare_(\d+)_(\d+)_", name)
        if match:
            x1, y1, x2, y2 = bbox(component, macros)
            groups.setdefault(match.groups(), []).append(((x1 + x2) / 2, (y1 + y2) / 2, (x2 - x1) * (y2 - y1)))
    centres = [(sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells))
               for cells in groups.values()]
    spare_area = sum(c[2] for cells in groups.values() for c in cells)
    farthest = 0.0
    farthest_cell = None
    for name, component in components.items():
        # fill and decap, placed in the routed layout, hold no logic to mend
        if (name.startswith("spare_") or not macros[component["master"]]["class"].startswith("CORE")
                or re.match(r"sg13g2_(fill|decap)", component["master"])):
            continue
        x1, y1, x2, y2 = bbox(component, macros)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if distance > farthest:
            farthest, farthest_cell = distance, name
    share = spare_area / cell_area if cell_area else 0.0
    report.check("spare cell reach", farthest <= SPARE_REACH,
                 f"{len(groups)} groups, farthest cell {farthest:.1f} um away ({farthest_cell}), limit {SPARE_REACH:.0f} um")
    report.check("spare cell area", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                 f"{spare_area:.0f} um2, {100 * share:.2f}% of the cell area")

    # signal wires up to Metal5 only
    high = [n for n, net in design["nets"].items()
            if any(layer in net["layers"] for layer in METALS[METALS.index(TOP_SIGNAL_LAYER) + 1:])]
    report.check("signal wiring layers", not high, f"{len(high)} nets above {TOP_SIGNAL_LAYER}")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import importlib.util
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

from checks import CheckError, fail, report, require
from fill_field import wire_capacitance

NAME = "fill_coupling"
LIMIT = "slack>=0ns"
MODES = ["func", "shift", "bist"]
LOADS = ["unloaded", "derived", "grounded"]

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
STACK = KIT / "libs.tech" / "parasitics" / "itf" / "sg13g2_typ.itf"
RULES = PLATFORM / "IHP_rcx_patterns.rules"
LEFS = [TECH_LEF, PLATFORM / "lef/sg13g2_stdcell.lef", PLATFORM / "lef/sg13g2_io.lef",
        PLATFORM / "lef/bondpad_70x70.lef", KIT / "libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef",
        PLATFORM / "lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]

# Liberty views and the capacitance scale of each timing corner. The scale is that of the
# sign-off extraction at the kit's maximum and minimum RC (C_UNIT 1.12 and 0.88 PF in the
# parasitics of the signed-off run), applied here to the nominal extraction.
CORNERS = {
    "slow": (1.12, [PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                    KIT / "libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
                    KIT / "libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib",
                    PLATFORM / "lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"]),
    "fast": (0.88, [PLATFORM / "lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
                    KIT / "libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
                    KIT / "libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib",
                    PLATFORM / "lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"]),
}

# front-end fill under Metal1
GATE_FILL = "GatPoly"

# fill within this distance of a wire's side counts as at the clearance, farther fill not at all
BESIDE_REACH = 2.0


def um(value):
    return int(round(value * 1000))


def load_fill_table(script):
    spec = importlib.util.spec_from_file_location("fill_chip", script)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    table = {}
    for name, layer, clearance, _, pitch, second, _ in module.METAL_FILL:
        table[name] = {"clearance": clearance, "pitch": pitch, "second": second,
                       "gds": (layer, module.FILL_DATATYPE)}
    table[GATE_FILL] = {"gds": (module.GATPOLY, module.FILL_DATATYPE)}
    return table


def load_fill_shapes(table, paths):
    shapes = {name: db.Region() for name in table}
    for path in paths:
        layout = db.Layout()
        layout.read(str(path))
        if layout.dbu != 0.001:
            raise CheckError(f"{path}: database unit {layout.dbu} um, not 1 nm")
        for top in layout.top_cells():
            for name, spec in table.items():
                index = layout.find_layer(*spec["gds"])
                if index is not None:
                    shapes[name].insert(top.begin_shapes_rec(index))
    for name, region in shapes.items():
        if region.is_empty():
            raise CheckError(f"no {name} fill in {', '.join(str(path) for path in paths)}")
    return shapes


def load_fill_log(path):
    rows = {}
    pattern = re.compile(r"^(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s+([\d.]+)x([\d.]+)\s+\d+$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            rows[match.group(1)] = {"drawn": float(match.group(2)) / 100, "fill": float(match.group(3)) / 100,
                                    "box": (float(match.group(6)), float(match.group(7)))}
    return rows


# conductor bottoms and thicknesses from the kit's stack, listed from the top down; each
# conductor stands on the dielectric listed after it
def load_stack(path):
    items = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(DIELECTRIC|CONDUCTOR)\s+(\w+)\s*\{(.*)\}", line)
        if match:
            thickness = float(re.search(r"THICKNESS\s*=\s*([\d.]+)", match.group(3)).group(1))
            permittivity = re.search(r"\bER\s*=\s*([\d.]+)", match.group(3))
            items.append((match.group(1), match.group(2), thickness,
                          float(permittivity.group(1)) if permittivity else None))
    conductors = {}
    height = 0.0
    permittivity = None
    for kind, name, thickness, er in reversed(items):
        if kind == "DIELECTRIC":
            height += thickness
            if name.startswith("ox"):
                permittivity = er
        else:
            conductors[name] = (height, thickness)
    return conductors, permittivity


def load_widths(path):
    widths = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"^\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
    return widths


# Added capacitance per um of a minimum-width wire: fill squares beside it at the fill's
# clearance, and fill planes on the layers above and below, each against the wire alone over
# the substrate. Fill is taken as grounded, which bounds a floating square from above.
def layer_coupling(job):
    layer, width, stack, permittivity, lateral, above, below = job
    bottom, thickness = stack[layer]
    top = bottom + thickness
    step = 0.02 if thickness < 1.0 else 0.05
    reach = 3.0 if thickness < 1.0 else 6.0
    half_width = width / 2 + (lateral["clearance"] + lateral["box"] if lateral else 0) + reach
    height = max(top, above[0] + above[1] if above else top) + reach
    wire = (-width / 2, bottom, width / 2, top)

    def solve(grounded):
        return wire_capacitance(wire, grounded, permittivity, half_width, height, step)

    alone = solve([])
    result = {"layer": layer, "width": width, "alone": alone, "beside": 0.0, "above": 0.0, "below": 0.0}
    if lateral:
        edge = width / 2 + lateral["clearance"]
        squares = [(edge, bottom, edge + lateral["box"], top), (-edge - lateral["box"], bottom, -edge, top)]
        result["beside"] = solve(squares) - alone
    if above:
        result["above"] = solve([(-half_width, above[0], half_width, above[0] + above[1])]) - alone
    if below:
        result["below"] = solve([(-half_width, below[0], half_width, below[0] + below[1])]) - alone
    return result


def derive(fill_table, fill_log, fill_shapes, wire_regions, threads):
    stack, permittivity = load_stack(STACK)
    widths = load_widths(TECH_LEF)
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    for name in order + [GATE_FILL]:
        if name not in fill_log:
            raise CheckError(f"the fill log has no row for {name}")
        if name not in stack:
            raise CheckError(f"the kit's stack has no conductor {name}")
    jobs = []
    for index, name in enumerate(order):
        spec = fill_table.get(name)
        if spec is None:
            raise CheckError(f"the fill script fills no {name}")
        box = min(fill_log[name]["box"])
        lateral = {"clearance": spec["clearance"], "box": box}
        above = stack[order[index + 1]] if index + 1 < len(order) else None
        below = stack[order[index - 1]] if index > 0 else stack[GATE_FILL]
        jobs.append((name, widths[name], stack, permittivity, lateral, above, below))
    with ProcessPoolExecutor(max_workers=threads) as pool:
        solved = list(pool.map(layer_coupling, jobs))

    # The share of a wire's length that has fill beside it, above it and below it is measured on
    # the fill's own shapes: a side counts where a square of the same layer faces it within
    # BESIDE_REACH, as if at the clearance, and a face where a square of the layer above or below
    # covers it. Where a layer has no signal wire, the share is the fill's density over the area
    # that drawn metal leaves free.
    def free_share(name):
        row = fill_log[name]
        return row["fill"] / (1.0 - row["drawn"])

    figures = []
    for index, (name, result) in enumerate(zip(order, solved)):
        wires = wire_regions.get(name, db.Region())
        upper = order[index + 1] if index + 1 < len(order) else None
        lower = order[index - 1] if index > 0 else GATE_FILL
        if wires.is_empty():
            beside_share = min(fill_log[name]["box"]) / min(fill_table[name]["pitch"])
            above_share = free_share(upper) if upper else 0.0
            below_share = free_share(lower)
            measured = False
        else:
            area = wires.area()
            outline = wires.edges().length()
            facing = wires.separation_check(fill_shapes[name], um(BESIDE_REACH), False, db.Metrics.Projection)
            beside_share = facing.first_edges().length() / outline
            above_share = (wires & fill_shapes[upper]).area() / area if upper else 0.0
            below_share = (wires & fill_shapes[lower]).area() / area
            measured = True
        added = (beside_share * result["beside"] + above_share * result["above"]
                 + below_share * result["below"])
        result.update({"clearance": fill_table[name]["clearance"], "box": fill_log[name]["box"],
                       "beside_share": beside_share, "above_share": above_share, "below_share": below_share,
                       "density_share": free_share(name), "measured": measured, "added": added})
        figures.append(result)
    return figures


# routed length of every net on each layer, and the wires of each layer at its minimum
# width, from the DEF's regular wiring in nm
def routed_wires(def_path, widths):
    lengths = {}
    regions = {}
    in_nets = False
    net = None
    layer_pattern = re.compile(r"^\s*(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\S+)(.*)$")
    point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
                lengths.setdefault(net, {})
                continue
            match = layer_pattern.match(line)
            if not match or net is None:
                continue
            layer, rest = match.group(1), match.group(2)
            if "RECT" in rest:
                continue
            points = []
            for x, y in point_pattern.findall(rest):
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
            if length:
                lengths[net][layer] = lengths[net].get(layer, 0) + length
                half = um(widths.get(layer, 0.0) / 2)
                region = regions.setdefault(layer, db.Region())
                for a, b in zip(points, points[1:]):
                    region.insert(db.Box(min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                                         max(a[0], b[0]) + half, max(a[1], b[1]) + half))
    if not in_nets:
        raise CheckError(f"{def_path}: no NETS section")
    for region in regions.values():
        region.merge()
    return lengths, regions


def def_units(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise CheckError(f"{def_path}: no UNITS DISTANCE MICRONS")


# Copies of an extraction at each corner's capacitance scale, each (path, scale, loaded). In a
# loaded copy, a net's added capacitance is spread over its ground capacitances in their proportion.
def write_parasitics(base, added, outputs):
    handles = [(open(path, "w"), scale, loaded) for path, scale, loaded in outputs]
    names = {}
    in_map = False
    loaded_nets = 0
    added_total = 0.0

    def emit(text, loaded_text):
        for handle, _, loaded in handles:
            handle.write(loaded_text if loaded else text)

    with open(base) as source:
        block = None
        for line in source:
            if block is None:
                if line.startswith("*C_UNIT"):
                    unit = float(line.split()[1])
                    for handle, scale, _ in handles:
                        handle.write(f"*C_UNIT {unit * scale:g} PF\n")
                    continue
                if line.startswith("*"):
                    in_map = line.startswith("*NAME_MAP") or (in_map and line[1:2].isdigit())
                match = re.match(r"^\*(\d+) (\S+)$", line)
                if in_map and match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                if line.startswith("*D_NET"):
                    block = [line]
                    continue
                emit(line, line)
                continue
            block.append(line)
            if not line.startswith("*END"):
                continue

            _, reference, total = block[0].split()
            extra = added.get(names.get(reference.lstrip("*"), reference), 0.0)
            if extra <= 0.0:
                text = "".join(block)
                emit(text, text)
                block = None
                continue
            loaded = [f"*D_NET {reference} {float(total) + extra:.6g}\n"]
            grounds = []
            section = None
            for index, entry in enumerate(block[1:], 1):
                if entry.startswith("*"):
                    section = entry.split()[0]
                elif section == "*CAP" and len(entry.split()) == 3:
                    grounds.append(index)
            if not grounds:
                raise CheckError(f"net {reference} has wires but no ground capacitance")
            ground_total = sum(float(block[index].split()[2]) for index in grounds)
            for index, entry in enumerate(block[1:], 1):
                if index in grounds:
                    number, node, value = entry.split()
                    value = float(value)
                    share = value / ground_total if ground_total > 0 else 1.0 / len(grounds)
                    entry = f"{number} {node} {value + extra * share:.6g}\n"
                loaded.append(entry)
            emit("".join(block), "".join(loaded))
            loaded_nets += 1
            added_total += extra
            block = None
    for handle, _, _ in handles:
        handle.close()
    return loaded_nets, added_total


def run_session(command, log, settings):
    environment = dict(os.environ)
    environment.update({name: " ".join(str(item) for item in value) if isinstance(value, list) else str(value)
                        for name, value in settings.items()})
    try:
        result = subprocess.run(shlex.split(command) + ["scripts/fill_timing.tcl"], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise CheckError(f"timing session {log} timed out after 3600 s")
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the filled final layout")
    parser.add_argument("--fill-script", required=True)
    parser.add_argument("--fill-log", required=True)
    parser.add_argument("--fill-gds", required=True, nargs="+", help="metal and front-end fill shapes")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    command = os.environ.get("FILL_TIMER")
    if not command:
        return fail(NAME, "no timer command: FILL_TIMER is not set (run through make)", LIMIT)

    try:
        require(args.def_path, args.fill_script, args.fill_log, *args.fill_gds, STACK, RULES, *LEFS,
                *[lib for _, libs in CORNERS.values() for lib in libs])
        if def_units(args.def_path) != 1000:
            raise CheckError(f"{args.def_path}: database unit is not 1 nm")

        # nominal extraction of the filled layout, then again with the fill as grounded wires
        extractions = {}
        for role in ("extract", "extract_fill"):
            spef = work / f"{role}.spef"
            status, text = run_session(command, work / f"{role}.log", {
                "FILL_ROLE": role, "FILL_LEFS": LEFS, "FILL_DEF": args.def_path, "FILL_LIBS": [],
                "FILL_RULES": RULES, "FILL_SPEF": spef})
            if status != 0 or not spef.is_file() or "fill_timing: extracted" not in text:
                raise CheckError(f"the extraction failed, see {work / f'{role}.log'}")
            extractions[role] = spef
        grounded_count = re.search(r"^fill_timing: (\d+) fill shapes made grounded wires", text, re.M)
        if not grounded_count or int(grounded_count.group(1)) == 0:
            raise CheckError(f"no fill shapes in {args.def_path}, see {work / 'extract_fill.log'}")
        print(f"{NAME}: {grounded_count.group(1)} fill shapes of the database extracted as grounded wires")

        # added capacitance per um of each layer
        fill_table = load_fill_table(args.fill_script)
        fill_shapes = load_fill_shapes(fill_table, args.fill_gds)
        lengths, regions = routed_wires(args.def_path, load_widths(TECH_LEF))
        figures = derive(fill_table, load_fill_log(args.fill_log), fill_shapes, regions, args.threads)
        with open(work / "layers.tsv", "w") as table:
            table.write("layer\twidth_um\tclearance_um\tbox_um\talone_fF_um\tbeside_fF_um\tbeside_share\t"
                        "above_fF_um\tabove_share\tbelow_fF_um\tbelow_share\tdensity_share\tadded_fF_um\n")
            for row in figures:
                table.write(f"{row['layer']}\t{row['width']}\t{row['clearance']}\t{row['box'][0]}x{row['box'][1]}\t"
                            f"{row['alone']:.4f}\t{row['beside']:.4f}\t{row['beside_share']:.3f}\t"
                            f"{row['above']:.4f}\t{row['above_share']:.3f}\t{row['below']:.4f}\t"
                            f"{row['below_share']:.3f}\t{row['density_share']:.3f}\t{row['added']:.4f}\n")
                print(f"{NAME}: {row['layer']:9s} wire alone {row['alone']:.4f} fF/um, fill beside "
                      f"{row['beside']:.4f} x {row['beside_share']:.3f}, above {row['above']:.4f} x "
                      f"{row['above_share']:.3f}, below {row['below']:.4f} x {row['below_share']:.3f}"
                      f"{'' if row['measured'] else ' (by density)'}, added {row['added']:.4f} fF/um")
        per_um = {row["layer"]: row["added"] for row in figures}

        # added capacitance of each net, in pF
        added = {}
        lengths_by_layer = {}
        for net, layers in lengths.items():
            total = 0.0
            for layer, length in layers.items():
                if layer not in per_um:
                    raise CheckError(f"net {net} is routed on {layer}, which has no fill figure")
                total += length / 1000 * per_um[layer] * 1e-3
                lengths_by_layer[layer] = lengths_by_layer.get(layer, 0.0) + length / 1000
            added[net] = total
        for layer in per_um:
            print(f"{NAME}: {layer:9s} signal wire {lengths_by_layer.get(layer, 0.0):10.0f} um, "
                  f"added {lengths_by_layer.get(layer, 0.0) * per_um[layer] * 1e-3:7.3f} pF")

        parasitics = {}
        outputs = []
        for corner, (scale, _) in CORNERS.items():
            for load in ("unloaded", "derived"):
                parasitics[(corner, load)] = work / f"{load}_{corner}.spef"
                outputs.append((parasitics[(corner, load)], scale, load == "derived"))
        nets, total = write_parasitics(extractions["extract"], added, outputs)
        if nets == 0:
            raise CheckError("no net of the extraction matched a routed net of the DEF")
        print(f"{NAME}: {nets} nets loaded with {total:.3f} pF at nominal")
        outputs = []
        for corner, (scale, _) in CORNERS.items():
            parasitics[(corner, "grounded")] = work / f"grounded_{corner}.spef"
            outputs.append((parasitics[(corner, "grounded")], scale, False))
        write_parasitics(extractions["extract_fill"], {}, outputs)

        # one timing session for each mode, corner and parasitics
        sessions = []
        for mode in MODES:
            for corner, (_, libs) in CORNERS.items():
                for load in LOADS:
                    sessions.append((mode, corner, load, {
                        "FILL_ROLE": "time", "FILL_LEFS": LEFS, "FILL_DEF": args.def_path, "FILL_LIBS": libs,
                        "FILL_SPEF": parasitics[(corner, load)], "FILL_SDC": f"constraints/{mode}.sdc",
                        "FILL_MODE": mode, "FILL_CORNER": corner, "FILL_LOAD": load}))
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            results = list(pool.map(lambda item: run_session(command, work / f"{item[0]}_{item[1]}_{item[2]}.log",
                                                             item[3]), sessions))
        slack = {}
        for (mode, corner, load, _), (status, text) in zip(sessions, results):
            match = re.search(rf"^fill_timing: {mode} {corner} {load} setup (\S+) hold (\S+)$", text, re.M)
            if status != 0 or not match:
                raise CheckError(f"timing of {mode} at {corner} ({load}) failed, see "
                                 f"{work / f'{mode}_{corner}_{load}.log'}")
            slack[(mode, corner, load)] = (float(match.group(1)), float(match.group(2)))
    except CheckError as error:
        return fail(NAME, error, LIMIT)

    print(f"{NAME}: worst slack in ns, setup then hold, without fill, derived, grounded")
    for mode in MODES:
        for corner in CORNERS:
            setups = " ".join(f"{slack[(mode, corner, load)][0]:7.3f}" for load in LOADS)
            holds = " ".join(f"{slack[(mode, corner, load)][1]:7.3f}" for load in LOADS)
            print(f"{NAME}: {mode:6s} {corner:5s} setup {setups}  hold {holds}")
    worst_setup = min(value[0] for key, value in slack.items() if key[2] != "unloaded")
    worst_hold = min(value[1] for key, value in slack.items() if key[2] != "unloaded")
    passed = worst_setup >= 0 and worst_hold >= 0
    return report(NAME, passed, f"setup{worst_setup:+.3f}ns/hold{worst_hold:+.3f}ns", LIMIT)


if __name__ == "__main__":
    sys.exit(main())

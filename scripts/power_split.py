#!/usr/bin/env python3
"""Power of a sign-off run by unit and by group, from its per-instance power report.

The flat netlist keeps the hierarchy only in the names of registers, clock gates and SRAMs. Every
other cell goes to the unit that most of its loads belong to, as in the flow's cell count by unit.
"""
import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE_MW = 0.01
PAD = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner$|sg13g2_Filler\d|bondpad)")
SRAM = re.compile(r"^RM_IHPSG13")
GROUPS = ["registers", "clock tree and gates", "other logic", "pads", "SRAMs"]
SIGNOFF_GROUPS = ["sequential_power_mw", "clock_power_mw", "combinational_power_mw", "pad_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LABELS = {
    "u_phase_engine": "phase engine",
    "u_correlator": "correlator",
    "u_tone_gen": "tone generator",
    "u_adc_capture": "ADC capture, FIFO words",
    "u_sample_fifo_read": "FIFO read side",
    "u_point_buffer": "point buffer",
    "g_table_sram": "table SRAMs, read registers",
    "g_buffer_sram": "buffer SRAMs, read registers",
    "u_port_tx": "port transmitter",
    "u_reg_bank": "register bank",
    "u_spi_slave": "SPI slave",
    "u_spi_core_side": "SPI core side",
    "u_mem_bist": "memory BIST",
    "u_clock_reset": "clocks and resets",
    "core": "core, own cells",
    "top": "pads, port muxes",
    "spares": "spare cells",
    "none": "no load (fill, decap, diodes)",
}


class SplitError(Exception):
    pass


# liberty: pin directions and functions, clock pins, and flop, latch or clock gate
def read_liberty(paths):
    cells = {}
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;")
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise SplitError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        for match in token.finditer(text):
            group, name, key, value = match.groups()
            if group:
                name = name.strip().strip('"')
                stack.append((group, name))
                if len(stack) == 2 and group == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "functions": {}, "clocks": set(), "kind": "logic"})
                elif len(stack) == 3 and cell and group in ("ff", "latch") and cell["kind"] == "logic":
                    cell["kind"] = "flop" if group == "ff" else "latch"
                elif len(stack) == 3 and cell and group in ("pin", "bus"):
                    cell["pins"].setdefault(name, None)
                continue
            if match.group(0) == "}":
                if not stack:
                    raise SplitError(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell" and len(stack) == 1:
                    cell = None
                continue
            if not cell or len(stack) not in (2, 3):
                continue
            value = value.strip('"').strip()
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                pin = stack[2][1]
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "function":
                    cell["functions"][pin] = value
                elif key == "clock" and value == "true":
                    cell["clocks"].add(pin)
        if stack:
            raise SplitError(f"{path}: unbalanced braces")
    if not cells:
        raise SplitError("no cells in the liberty files")
    return cells


# flat netlist: each instance with its cell and nets by pin
def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SplitError(f"cannot read {path}: {error.strerror}")
    modules = re.findall(r"^\s*module\s+[\w$\\]+(.*?)^\s*endmodule", text, re.M | re.S)
    if len(modules) != 1:
        raise SplitError(f"{path}: {len(modules)} modules, where a flat netlist has one")
    body = modules[0]
    if re.search(r"^\s*assign\s", body, re.M):
        raise SplitError(f"{path}: assign statements are not read")
    net = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+"
    instances = {}
    for match in re.finditer(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", body, re.M | re.S):
        kind, name, connections = match.groups()
        if kind in ("input", "output", "inout", "wire"):
            continue
        pins = {pin: re.findall(net, nets)
                for pin, nets in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", connections, re.S)}
        instances[name.lstrip("\\")] = (kind, pins)
    if not instances:
        raise SplitError(f"{path}: no instances")
    return instances


def unit_of_name(name):
    parts = name.split(".")
    if parts[0] == "u_core":
        return re.sub(r"\[\d+\]$", "", parts[1]) if len(parts) > 2 else "core"
    if name.startswith("spare_"):
        return "spares"
    return None


class Design:
    def __init__(self, netlist, cells):
        self.instances = read_netlist(netlist)
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for name, (kind, pins) in self.instances.items():
            if kind not in cells:
                if PAD.match(kind):
                    continue
                raise SplitError(f"{netlist}: cell {kind} of {name} is in no liberty file")
            for pin, nets in pins.items():
                direction = cells[kind]["pins"].get(pin)
                if direction is None:
                    raise SplitError(f"{netlist}: {name} connects pin {pin}, which {kind} does not have")
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append(name)
        self.groups = self.classify_groups()
        self.units = self.assign_units()

    def outputs(self, name):
        kind, pins = self.instances[name]
        directions = self.cells[kind]["pins"] if kind in self.cells else {}
        return [net for pin, nets in pins.items() if directions.get(pin) == "output" for net in nets]

    # back from every clock pin to the pads; a gate passes its clock pin, a mux its data pins
    def clock_tree(self):
        tree = set()
        stack = [net for kind, pins in self.instances.values() if kind in self.cells
                 for pin in self.cells[kind]["clocks"] for net in pins.get(pin, [])]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in self.drivers:
                continue
            seen.add(net)
            name, _ = self.drivers[net]
            kind, pins = self.instances[name]
            cell = self.cells[kind]
            if cell["kind"] in ("flop", "latch") or PAD.match(kind) or SRAM.match(kind):
                continue
            tree.add(name)
            if cell["kind"] == "gate":
                followed = cell["clocks"]
            else:
                followed = [pin for pin, direction in cell["pins"].items()
                            if direction == "input" and not (kind.startswith("sg13g2_mux") and pin.startswith("S"))]
            stack.extend(net for pin in followed for net in pins.get(pin, []))
        return tree

    def classify_groups(self):
        tree = self.clock_tree()
        groups = {}
        for name, (kind, _) in self.instances.items():
            cell = self.cells.get(kind, {"kind": "logic"})
            if PAD.match(kind):
                groups[name] = "pads"
            elif SRAM.match(kind):
                groups[name] = "SRAMs"
            elif cell["kind"] == "gate" or name in tree:
                groups[name] = "clock tree and gates"
            elif cell["kind"] in ("flop", "latch"):
                groups[name] = "registers"
            else:
                groups[name] = "other logic"
        return groups

    def assign_units(self):
        units = {}
        for name, (kind, _) in self.instances.items():
            unit = "top" if PAD.match(kind) else unit_of_name(name)
            if unit:
                units[name] = unit
        for start in self.instances:
            stack = [(start, False)]
            open_cells = set()
            while stack:
                name, ready = stack.pop()
                if name in units:
                    continue
                following = [load for net in self.outputs(name) for load in self.loads.get(net, []) if load != name]
                if not ready:
                    if name in open_cells:
                        raise SplitError(f"a loop of logic through {name}")
                    open_cells.add(name)
                    stack.append((name, True))
                    stack.extend((load, False) for load in following if load not in units)
                    continue
                votes = {}
                for load in following:
                    votes[units[load]] = votes.get(units[load], 0) + 1
                units[name] = max(votes, key=lambda unit: (votes[unit], unit)) if votes else "none"
                open_cells.discard(name)
        return units


# A register holds through its data pin when, within a few gates before it, one value of one
# net, or of two where the other value of one of them loads data free of Q, gives Q back. A cone
# too wide is cut nearer the pin. An enable that synthesis folded into an adder is not found.
DEPTH = 4
MAX_LEAVES = 14


class WideCone(Exception):
    pass


def compile_function(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "ONE", re.sub(r"\b0\b", "ZERO", text)).strip()
    if re.search(r"[^\w\s~&|^()]", text):
        raise SplitError(f"liberty function {function!r} not understood")
    return compile(text, function, "eval")


class HoldFinder:
    def __init__(self, design):
        self.design = design
        self.compiled = {}

    def function(self, kind, pin):
        if (kind, pin) not in self.compiled:
            text = self.design.cells[kind]["functions"].get(pin)
            self.compiled[kind, pin] = compile_function(text) if text else None
        return self.compiled[kind, pin]

    def cone(self, net, depth, leaves, nodes):
        if net in nodes or net in leaves:
            return
        driver = self.design.drivers.get(net)
        code = None
        if driver and depth > 0:
            name, pin = driver
            kind, pins = self.design.instances[name]
            cell = self.design.cells[kind]
            code = self.function(kind, pin) if cell["kind"] == "logic" else None
        if code is None:
            leaves.append(net)
            if len(leaves) > MAX_LEAVES:
                raise WideCone
            return
        inputs = [item for item, direction in cell["pins"].items() if direction == "input"]
        if any(len(pins.get(item, [])) != 1 for item in inputs):
            raise SplitError(f"{name}: an input is not connected to one net")
        nodes[net] = (code, {item: pins[item][0] for item in inputs})
        for item in inputs:
            self.cone(pins[item][0], depth - (len(inputs) > 1), leaves, nodes)

    def holds(self, name):
        kind, pins = self.design.instances[name]
        if self.design.cells[kind]["kind"] != "flop" or len(pins.get("D", [])) != 1 or len(pins.get("Q", [])) != 1:
            return False
        for depth in range(DEPTH, 0, -1):
            leaves, nodes = [pins["Q"][0]], {}
            if len(pins.get("Q_N", [])) == 1:
                nodes[pins["Q_N"][0]] = (compile_function("!Q"), {"Q": pins["Q"][0]})
            try:
                self.cone(pins["D"][0], depth, leaves, nodes)
            except WideCone:
                continue
            return hold_in_cone(pins["D"][0], leaves, nodes)
        return False


# truth tables as integers, one bit a minterm; Q is the first leaf
def hold_in_cone(data, leaves, nodes):
    size = 1 << len(leaves)
    full = (1 << size) - 1
    values = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        values[leaf] = sum(((1 << block) - 1) << (start + block) for start in range(0, size, 2 * block))

    def value(net):
        if net not in values:
            code, inputs = nodes[net]
            values[net] = eval(code, {"ONE": full, "ZERO": 0}, {pin: value(item) for pin, item in inputs.items()}) & full
        return values[net]

    table, own = value(data), values[leaves[0]]
    if table == own:
        return False

    def free_of_own(region):
        return (table ^ (table >> 1)) & ~own & region & full == 0

    literals = [mask for leaf in leaves[1:] for mask in (values[leaf], full & ~values[leaf])]
    if any((table ^ own) & mask == 0 for mask in literals):
        return True
    for first in range(len(literals)):
        for second in range(2 * (first // 2 + 1), len(literals)):
            if (table ^ own) & literals[first] & literals[second] == 0 and (
                    free_of_own(full & ~literals[first]) or free_of_own(full & ~literals[second])):
                return True
    return False


def read_report(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise SplitError(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in ["power_mw", "workload_ns"] + SIGNOFF_GROUPS
               if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SplitError(f"{path}: no figure {', '.join(missing)}")
    notes = " ".join(report.get("checks", {}).get("power", {}).get("notes", []))
    window = re.search(r"counted from (\d+) to (\d+) ns of the run's (\d+)", notes)
    figures = dict(figures, window=tuple(int(value) for value in window.groups()) if window else None)
    return figures


def read_instances(folder):
    path = Path(folder) / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise SplitError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise SplitError(f"{path}: empty")
    if len(lines) == 1:
        raise SplitError(f"{path}: no instances")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise SplitError(f"{path}: no column {', '.join(missing)}")
    where = [header.index(column) for column in COLUMNS]
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            name, kind, internal, switching, leakage, total = [fields[index] for index in where]
            parts = [float(internal), float(switching), float(leakage)]
            total = float(total)
            if abs(sum(parts) - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise ValueError
        except ValueError:
            raise SplitError(f"{path}:{number}: unreadable line: {line[:100].expandtabs(2)}")
        name = name.replace("\\", "")
        if name in power:
            raise SplitError(f"{path}:{number}: {name} a second time")
        power[name] = (kind, 1000.0 * total)
    return power


class Split:
    def __init__(self, folder, netlist, cells):
        self.folder = folder
        self.figures = read_report(folder)
        netlist = netlist or Path(folder) / "layout" / "final.v"
        power = read_instances(folder)
        design = Design(netlist, cells)
        finder = HoldFinder(design)
        self.table = {}
        self.registers = {}
        for name, (kind, total) in power.items():
            if name in design.instances:
                if design.instances[name][0] != kind:
                    raise SplitError(f"{name} is {kind} in the power report, {design.instances[name][0]} in {netlist}")
                unit, group = design.units[name], design.groups[name]
            elif SRAM.match(kind) or any(direction == "output" for direction in cells.get(kind, {"pins": {}})["pins"].values()):
                raise SplitError(f"{name} ({kind}) of the power report is not in {netlist}")
            elif PAD.match(kind):
                unit, group = "top", "pads"
            else:
                unit, group = "none", "other logic"
            entry = self.table.setdefault((unit, group), [0, 0.0])
            entry[0] += 1
            entry[1] += total
            if group == "registers":
                row = self.registers.setdefault(unit, {"flops": 0, "latches": 0, "enable": 0, "hold": 0, "mw": 0.0})
                row["flops" if cells[kind]["kind"] == "flop" else "latches"] += 1
                row["enable"] += "$_DFFE_" in name
                row["hold"] += finder.holds(name)
                row["mw"] += total
        self.total = sum(total for _, total in power.values())
        self.pads = sorted(((total, name) for name, (kind, total) in power.items() if PAD.match(kind)), reverse=True)
        checks = {"power_mw": self.total, "pad_power_mw": self.group("pads"), "macro_power_mw": self.group("SRAMs")}
        for figure, value in checks.items():
            if abs(value - self.figures[figure]) > TOLERANCE_MW:
                raise SplitError(f"{folder}: the instances add up to {value:.3f} mW of {figure}, report.json "
                                 f"gives {self.figures[figure]:.3f} mW")

    def group(self, group):
        return sum(mw for (_, kind), (_, mw) in self.table.items() if kind == group)

    def unit(self, unit, group=None):
        return sum(mw for (name, kind), (_, mw) in self.table.items() if name == unit and group in (None, kind))

    def cells(self):
        return sum(self.group(group) for group in GROUPS[:3])

    def units(self):
        return {unit for unit, _ in self.table}

    # sign-off notes a window only when the power check has one
    def span(self):
        window = self.figures["window"]
        if window:
            return f"{window[0] / 1000:.1f} to {window[1] / 1000:.1f} us of the workload run's {window[2] / 1000:.1f}"
        return f"the whole workload run ({self.figures['workload_ns'] / 1000:.1f} us)"


def order(units, split):
    return sorted(units, key=lambda unit: (unit in ("top", "spares", "none"), -split.unit(unit), unit))


def grid(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule, "|" + "|".join(f" {str(item).ljust(width)} " for item, width in zip(header, widths)) + "|",
             rule.replace("-", "=")]
    for row in rows:
        lines.append("|" + "|".join(f" {str(item).ljust(width) if index == 0 else str(item).rjust(width)} "
                                    for index, (item, width) in enumerate(zip(row, widths))) + "|")
        lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.2f}"


def change(after, before):
    share = f" ({100.0 * (after - before) / before:+.1f}%)" if abs(before) > 0.005 else ""
    return f"{after - before:+.2f}{share}"


def print_split(split, name):
    figures = split.figures
    print(f"{name}: {split.folder}, power over {split.span()}")
    print(f"power_mw {figures['power_mw']:.2f}, pad_power_mw {figures['pad_power_mw']:.2f}, macro_power_mw "
          f"{figures['macro_power_mw']:.2f}, standard cells "
          f"{figures['power_mw'] - figures['pad_power_mw'] - figures['macro_power_mw']:.2f} mW; "
          f"the instances add up to {split.total:.3f} mW")
    print()
    rows = [[group, mw(split.group(group)), f"{figure} {figures[figure]:.2f}"]
            for group, figure in zip(GROUPS, SIGNOFF_GROUPS)]
    rows.insert(3, ["standard cells", mw(split.cells()), ""])
    rows.append(["total", mw(split.total), f"power_mw {figures['power_mw']:.2f}"])
    print(grid(["Group", "mW", "sign-off's figure"], rows))
    for total, pad in split.pads[:1]:
        print(f"largest pad: {pad} {total:.2f} mW, other pads {split.group('pads') - total:.2f} mW")
    print()
    rows = [[LABELS.get(unit, unit), unit] + [mw(split.unit(unit, group)) for group in GROUPS] + [mw(split.unit(unit))]
            for unit in order(split.units(), split)]
    rows.append(["total", ""] + [mw(split.group(group)) for group in GROUPS] + [mw(split.total)])
    print(grid(["Unit", "name"] + GROUPS + ["total"], rows))
    print()
    latches = any(row["latches"] for row in split.registers.values())
    rows = []
    for unit in order(split.registers, split) + ["total"]:
        row = split.registers.get(unit) or {key: sum(row[key] for row in split.registers.values())
                                            for key in ("flops", "latches", "enable", "hold", "mw")}
        line = [LABELS.get(unit, unit), f"{row['flops']:,}", f"{row['enable']:,}", f"{row['hold']:,}", mw(row["mw"])]
        rows.append(line[:2] + [f"{row['latches']:,}"] + line[2:] if latches else line)
    header = ["Registers", "flops", "load enable by name", "hold found", "mW"]
    print(grid(header[:2] + ["latches"] + header[2:] if latches else header, rows))


def print_against(split, other, name, other_name):
    print()
    print(f"{name} against {other_name} ({other.folder}, power over {other.span()}), mW")
    print()
    rows = [[group, mw(other.group(group)), mw(split.group(group)), change(split.group(group), other.group(group))]
            for group in GROUPS]
    rows.insert(3, ["standard cells", mw(other.cells()), mw(split.cells()), change(split.cells(), other.cells())])
    rows.append(["total", mw(other.total), mw(split.total), change(split.total, other.total)])
    print(grid(["Group", other_name, name, "difference"], rows))
    print()
    rows = []
    for unit in order(split.units() | other.units(), other):
        flops = [source.registers.get(unit, {}).get("flops", 0) for source in (other, split)]
        rows.append([LABELS.get(unit, unit), f"{flops[0]:,}", f"{flops[1]:,}", mw(other.unit(unit, "registers")),
                     mw(split.unit(unit, "registers")), mw(other.unit(unit)), mw(split.unit(unit)),
                     change(split.unit(unit), other.unit(unit))])
    print(grid(["Unit", f"flops, {other_name}", f"flops, {name}", f"registers, {other_name}",
                f"registers, {name}", f"all, {other_name}", f"all, {name}", "difference"], rows))


def write_tsv(path, split, other):
    header = ["unit", "group", "instances", "flops", "load_enable_by_name", "hold_found", "mw"]
    keys = set(split.table) | (set(other.table) if other else set())
    lines = ["\t".join(header + (["against_mw", "difference_mw"] if other else []))]
    for unit, group in sorted(keys):
        count, total = split.table.get((unit, group), (0, 0.0))
        row = split.registers.get(unit, {}) if group == "registers" else {}
        fields = [unit, group, str(count), str(row.get("flops", "")), str(row.get("enable", "")),
                  str(row.get("hold", "")), f"{total:.6f}"]
        if other:
            before = other.table.get((unit, group), (0, 0.0))[1]
            fields += [f"{before:.6f}", f"{total - before:.6f}"]
        lines.append("\t".join(fields))
    try:
        Path(path).write_text("\n".join(lines) + "\n")
    except OSError as error:
        raise SplitError(f"cannot write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run with the power check")
    parser.add_argument("--netlist", help="the netlist that its power check read (default: RUN/layout/final.v)")
    parser.add_argument("--liberty", action="append", required=True, help="liberty file, once for each")
    parser.add_argument("--name", default="this run")
    parser.add_argument("--against", help="output folder of another such run, for a table of differences")
    parser.add_argument("--against-netlist", help="its netlist (default: AGAINST/layout/final.v)")
    parser.add_argument("--against-name", default="other run")
    parser.add_argument("--tsv", help="the split by unit and group as TSV")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        split = Split(args.run, args.netlist, cells)
        other = Split(args.against, args.against_netlist, cells) if args.against else None
        if args.tsv:
            write_tsv(args.tsv, split, other)
    except SplitError as error:
        print(f"power_split: FAIL {error}", file=sys.stderr)
        return 1
    print_split(split, args.name)
    if other:
        print_against(split, other, args.name, args.against_name)
    return 0


if __name__ == "__main__":
    sys.exit(main())

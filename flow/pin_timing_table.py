#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from bisect import bisect_right

from doc_table import replace_rows

# board conditions of the constraints: the driving cell gives about 0.6 ns at every input pad,
# every output drives 10 pF
INPUT_TRANSITION_NS = 0.6
LOAD_PF = 10.0

INTERFACES = [
    # label, ports, clock and edge as the views give them, kind
    ("``adc_hi``, ``adc_lo``", r"adc_(hi|lo)\[\d+\]", "adc_clk", "input"),
    ("``spi_mosi``", r"spi_mosi", "spi_sclk", "input"),
    ("``spi_cs_n``", r"spi_cs_n", "spi_sclk", "input"),
    ("``port_ready``", r"port_ready", "clk_core", "input"),
    ("``spi_miso``", r"spi_miso", "spi_sclk", "output"),
    ("``port_data``, ``port_valid``", r"port_(data\[\d+\]|valid)", "clk_core", "output"),
    ("``port_clk``", r"port_clk", "clk_core", "output"),
    ("``irq``", r"irq", "clk_core", "output"),
]

# sign-off's port paths of each interface, by launch and capture clock
SLACK_PATHS = {
    "``adc_hi``, ``adc_lo``": ("adc_clk", "adc_clk"),
    "``spi_mosi``": ("spi_sclk", "spi_sclk"),
    "``spi_cs_n``": ("spi_sclk", "spi_sclk"),
    "``port_ready``": ("port_clk", "clk_core"),
    "``spi_miso``": ("spi_sclk", "spi_sclk"),
    "``port_data``, ``port_valid``": ("clk_core", "port_clk"),
    "``irq``": ("clk_core", "clk_core"),
}


def parse_liberty(path):
    """Nested groups of a Liberty file as (name, args, attributes, children)."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, args):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, args, attributes, children)
            word = token
            position += 1
            if tokens[position] == ":":
                attributes[word] = tokens[position + 1].strip('"')
                position += 3
                continue
            if tokens[position] != "(":
                sys.exit(f"{path}: cannot read the Liberty near '{word} {tokens[position]}'")
            position += 1
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                children.append(group(word, values))
            else:
                attributes[word] = values
                if tokens[position] == ";":
                    position += 1
        return (name, args, attributes, children)

    position = 0
    name = tokens[position]
    position += 1
    if tokens[position] != "(":
        sys.exit(f"{path}: no library group")
    args = []
    position += 1
    while tokens[position] != ")":
        args.append(tokens[position])
        position += 1
    position += 2
    return group(name, args)


def numbers(text):
    return [float(value) for value in text.split(",")]


def lookup(table, templates, first, second=None):
    """A table's value at the given indexes, linear between breakpoints."""
    _, args, attributes, _ = table
    template = templates.get(args[0], {}) if args else {}
    values = [numbers(row) for row in attributes["values"]]
    index_1 = numbers(attributes.get("index_1", template.get("index_1", ["0"]))[0])
    index_2 = numbers(attributes.get("index_2", template.get("index_2", ["0"]))[0]) if "index_2" in attributes \
        or "index_2" in template else None
    variables = [template.get("variable_1"), template.get("variable_2")]

    def along(axis, point):
        if len(axis) == 1:
            return 0, 0, 0.0
        spot = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
        return spot, spot + 1, (point - axis[spot]) / (axis[spot + 1] - axis[spot])

    def pick(variable):
        return second if variable == "total_output_net_capacitance" else first

    if args and args[0] == "scalar":
        return values[0][0]
    if index_2 is None:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        low, high, share = along(index_1, pick(variables[0]))
        return row[low] + share * (row[high] - row[low])
    low_1, high_1, share_1 = along(index_1, pick(variables[0]))
    low_2, high_2, share_2 = along(index_2, pick(variables[1]))
    near = values[low_1][low_2] + share_2 * (values[low_1][high_2] - values[low_1][low_2])
    far = values[high_1][low_2] + share_2 * (values[high_1][high_2] - values[high_1][low_2])
    return near + share_1 * (far - near)


def pin_arcs(liberty):
    """Every timing group of every pin, with the templates of the library."""
    _, _, _, children = liberty
    templates = {}
    for name, args, attributes, _ in children:
        if name == "lu_table_template":
            templates[args[0]] = {key: value if isinstance(value, str) else value
                                  for key, value in attributes.items()}
    cells = [child for child in children if child[0] == "cell"]
    if len(cells) != 1:
        sys.exit("the view holds no single cell")
    pins = {}

    def walk(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1][0]] = [arc for arc in child[3] if arc[0] == "timing"]
            elif child[0] == "bus":
                walk(child)

    walk(cells[0])
    return pins, templates


def tables(arc, *names):
    return [child for child in arc[3] if child[0] in names]


def corner_figures(path):
    """The chip's setup and hold at each input and its delays to each output, worst over an interface."""
    pins, templates = pin_arcs(parse_liberty(path))
    figures = {}
    for label, pattern, clock, kind in INTERFACES:
        ports = [pin for pin in pins if re.fullmatch(pattern, pin)]
        if not ports:
            sys.exit(f"{path}: no pin of {label}")
        found = {}
        for port in ports:
            for arc in pins[port]:
                attributes = arc[2]
                if attributes.get("related_pin") != clock:
                    continue
                kind_of_arc = attributes.get("timing_type")
                if kind == "input" and kind_of_arc in ("setup_rising", "hold_rising"):
                    value = max(lookup(table, templates, INPUT_TRANSITION_NS)
                                for table in tables(arc, "rise_constraint", "fall_constraint"))
                    key = "setup" if kind_of_arc == "setup_rising" else "hold"
                    found[key] = max(found.get(key, value), value)
                elif kind == "output" and kind_of_arc in ("rising_edge", "falling_edge"):
                    delays = [lookup(table, templates, INPUT_TRANSITION_NS, LOAD_PF)
                              for table in tables(arc, "cell_rise", "cell_fall")]
                    if "sdf_cond" in attributes:
                        found["early"] = min(found.get("early", min(delays)), min(delays))
                    else:
                        found["late"] = max(found.get("late", max(delays)), max(delays))
                    found["edge"] = "rise" if kind_of_arc == "rising_edge" else "fall"
        wanted = ("setup", "hold") if kind == "input" else ("early", "late")
        if any(key not in found for key in wanted):
            sys.exit(f"{path}: {label} has no {' and '.join(wanted)} arcs to {clock}")
        figures[label] = found
    return figures


def corner_slacks(path):
    """Worst setup and hold slack of each interface in the flat timing that repeats sign-off's port paths."""
    slacks = {}
    with open(path) as handle:
        for side, port, launch, capture, slack, *_ in csv.reader(handle, delimiter="\t"):
            for label, pattern, _, _ in INTERFACES:
                if label in SLACK_PATHS and re.fullmatch(pattern, port) and SLACK_PATHS[label] == (launch, capture):
                    key = (label, side)
                    slacks[key] = min(slacks.get(key, float(slack)), float(slack))
    return slacks


def cell(figures, slacks, label, kind):
    found = figures[label]
    if kind == "input":
        chip = f"{found['setup']:.2f} / {found['hold']:.2f}"
    else:
        chip = f"{found['early']:.2f} to {found['late']:.2f}"
    setup = slacks.get((label, "max"))
    hold = slacks.get((label, "min"))
    if setup is None:
        return chip, "forwarded clock"
    margin = f"{setup:+.3f}" + (f" / {hold:+.3f}" if hold is not None else "")
    return chip, margin


parser = argparse.ArgumentParser(description="Write the chip's timing at its pins into the integration notes.")
parser.add_argument("--slow-lib", required=True)
parser.add_argument("--fast-lib", required=True)
parser.add_argument("--slow-flat", required=True, help="flat timing of the hand-off comparison at slow")
parser.add_argument("--fast-flat", required=True, help="flat timing of the hand-off comparison at fast")
parser.add_argument("--against-slow-lib", help="the slow view of the chip that this one replaces")
parser.add_argument("--against-fast-lib", help="the fast view of the chip that this one replaces")
parser.add_argument("--doc", default="doc/integration.rst")
parser.add_argument("--section", required=True)
args = parser.parse_args()
if bool(args.against_slow_lib) != bool(args.against_fast_lib):
    sys.exit("give both views of the chip that this one replaces, or neither")

slow, fast = corner_figures(args.slow_lib), corner_figures(args.fast_lib)
slow_slacks, fast_slacks = corner_slacks(args.slow_flat), corner_slacks(args.fast_flat)
for label in SLACK_PATHS:
    for slacks, corner in ((slow_slacks, "slow"), (fast_slacks, "fast")):
        if (label, "max") not in slacks:
            sys.exit(f"{corner}: no port path of {label} in the flat timing")


def change(ours, theirs, label, kind):
    """The chip's figures minus those of the chip it replaces, in the order of the chip's cell."""
    keys = ("setup", "hold") if kind == "input" else ("early", "late")
    return " / ".join(f"{ours[label][key] - theirs[label][key]:+.2f}" for key in keys)


against = None
if args.against_slow_lib:
    against = corner_figures(args.against_slow_lib), corner_figures(args.against_fast_lib)

lines = []
for label, _, clock, kind in INTERFACES:
    edge = "rise" if kind == "input" else slow[label]["edge"]
    slow_chip, slow_margin = cell(slow, slow_slacks, label, kind)
    fast_chip, fast_margin = cell(fast, fast_slacks, label, kind)
    if against:
        fields = [label, f"``{clock}`` {edge}", slow_chip, change(slow, against[0], label, kind), slow_margin,
                  fast_chip, change(fast, against[1], label, kind), fast_margin]
    else:
        fields = [label, f"``{clock}`` {edge}", slow_chip, slow_margin, fast_chip, fast_margin]
    lines.append("   " + ", ".join(f'"{field}"' for field in fields))

replace_rows(args.doc, args.section, lines, first='"')
print(f"pin timing: {len(lines)} interfaces from {args.slow_lib} and {args.fast_lib} into {args.section} of {args.doc}")

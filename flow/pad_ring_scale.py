#!/usr/bin/env python3
"""Pad ring table of a chip on another die, from release 1.0's table.

Each pad keeps its place along its row: its bond pad centre is scaled from release 1.0's row
to the new one, and the bond pads stay at the same depth from the die's edge. The rows' pads
were never evenly spaced, so that one pitch along a row would move pads past the floorplan's
landmarks (the ADC pins out of the west half of the south edge, clk_core over the tables).
"""
import argparse
import csv
import re

# release 1.0's die, and the band of seal ring, bond pads and corner pad at each end of a row
BASE_DIE = 2304.0
ROW_END = 70.0 + 70.0 + 180.0

parser = argparse.ArgumentParser()
parser.add_argument("--pads", required=True, help="release 1.0's pad ring table")
parser.add_argument("--outline", required=True, help="the chip's outline file, which sets die_side")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.outline) as file:
    match = re.search(r"^set die_side ([0-9.]+)", file.read(), re.M)
if not match:
    raise SystemExit(f"pad_ring_scale: no die_side in {args.outline}")
die = float(match.group(1))
scale = (die - 2 * ROW_END) / (BASE_DIE - 2 * ROW_END)

with open(args.pads) as file:
    rows = list(csv.reader(file))
header, pads = rows[0], rows[1:]

with open(args.out, "w", newline="") as file:
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(header)
    for number, edge, instance, signal, cell, x, y in pads:
        x, y = float(x), float(y)
        if edge in ("west", "east"):
            y = ROW_END + (y - ROW_END) * scale
            x = x if edge == "west" else die - (BASE_DIE - x)
        else:
            x = ROW_END + (x - ROW_END) * scale
            y = y if edge == "south" else die - (BASE_DIE - y)
        writer.writerow([number, edge, instance, signal, cell, f"{x:.0f}", f"{y:.0f}"])

print(f"pad_ring_scale: {len(pads)} pads on a {die:.0f} um die, rows scaled by {scale:.4f}")

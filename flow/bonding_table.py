#!/usr/bin/env python3

import argparse
import csv

from doc_table import replace_rows

parser = argparse.ArgumentParser(description="Write the pad ring table into the bonding table of the integration notes.")
parser.add_argument("--pads", default="flow/pad_ring.csv")
parser.add_argument("--doc", default="doc/integration.rst")
parser.add_argument("--section", default="Bonding table")
args = parser.parse_args()

with open(args.pads) as handle:
    rows = list(csv.DictReader(handle))

lines = []
for row in rows:
    signal = row["signal"] if row["signal"] in ("VDD", "VSS", "IOVDD", "IOVSS") else f"``{row['signal']}``"
    lines.append(f"   {row['pad']}, {row['edge']}, ``{row['instance']}``, {signal}, ``{row['cell']}``, "
                 f"{row['bond_pad_x_um']}, {row['bond_pad_y_um']}")

replace_rows(args.doc, args.section, lines)
print(f"bonding table: {len(rows)} pads from {args.pads} into {args.section} of {args.doc}")

#!/usr/bin/env python3

import argparse
import csv
import re
import sys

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

# only the rows of the section's table change; the rest of the document stays as it is
with open(args.doc) as handle:
    text = handle.read()
section = re.search(rf"^{re.escape(args.section)}\n=+\n.*?(?=^\S[^\n]*\n[=-]{{3,}}\n|\Z)", text, re.S | re.M)
table = section and re.search(r"(?:^ {3}\d.*\n)+", section.group(0), re.M)
if not table:
    sys.exit(f"{args.doc}: no table rows in the section {args.section}")
start = section.start() + table.start()
end = section.start() + table.end()
with open(args.doc, "w") as handle:
    handle.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
print(f"bonding table: {len(rows)} pads from {args.pads} into {args.section} of {args.doc}")

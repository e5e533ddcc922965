#!/usr/bin/env python3

import argparse
import re
import sys

from doc_table import replace_rows

parser = argparse.ArgumentParser(description="Write the stitched scan chains into a table of the integration notes.")
parser.add_argument("--chains", required=True, help="scan_chains.txt of the stitch step")
parser.add_argument("--doc", default="doc/integration.rst")
parser.add_argument("--section", required=True)
args = parser.parse_args()

chains = []
with open(args.chains) as handle:
    for line in handle:
        head = re.match(r"chain (\d+): scan_in (\S+), (\d+) flops, scan_out (\S+)$", line)
        if head:
            chains.append({"chain": int(head.group(1)), "in": head.group(2), "count": int(head.group(3)),
                           "out": head.group(4), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        elif line.strip():
            sys.exit(f"{args.chains}: unread line: {line.strip()}")
if not chains:
    sys.exit(f"{args.chains}: no chain")

lines = []
for chain in chains:
    if len(chain["flops"]) != chain["count"]:
        sys.exit(f"{args.chains}: chain {chain['chain']} lists {len(chain['flops'])} of {chain['count']} flops")

    # a flop on the falling edge takes its bit half a cycle early, so it shortens its chain by one
    # cycle, and only as the last flop, where the tester strobes it before the next rising edge
    falling = [position for position, flop in enumerate(chain["flops"]) if re.search(r"\$_DFFE?_N", flop)]
    if falling and falling != [chain["count"] - 1]:
        sys.exit(f"{args.chains}: chain {chain['chain']} holds a falling-edge flop before its end")
    cycles = chain["count"] - len(falling)
    last = "the falling-edge ``port_clk`` flop" if falling else ""
    lines.append(f"   {chain['chain']}, ``{chain['in']}``, ``{chain['out']}``, {chain['count']}, {cycles}, \"{last}\"")

replace_rows(args.doc, args.section, lines)
total = sum(chain["count"] for chain in chains)
print(f"scan chains: {len(chains)} chains of {total} flops from {args.chains} into {args.section} of {args.doc}")

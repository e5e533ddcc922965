#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from checks import CheckError, fail, file_list, report, simulate

NAME = "xreset"
OUTPUTS = ["port_valid", "port_clk", "spi_miso", "irq", "port_data"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    limit = "0"

    try:
        work = Path(args.work)
        files = file_list(work, args.netlist, ["tests/reset_x_tb.sv"])
        status, text = simulate("reset_x_tb", files, work / "reset.log", [])
    except CheckError as error:
        return fail(NAME, error, limit)

    for line in re.findall(r"^xreset: .*$", text, re.M):
        print(line)
    counts = dict(re.findall(r"^xreset: (\w+) unknown in (\d+) of \d+ samples$", text, re.M))
    verdict = re.search(r"^XRESET (PASS|FAIL)$", text, re.M)
    if sorted(counts) != sorted(OUTPUTS) or not verdict:
        return fail(NAME, f"the simulation reported {len(counts)} of {len(OUTPUTS)} outputs "
                          f"(exit status {status}), see {work / 'reset.log'}", limit)
    unknown = sum(int(count) for count in counts.values())
    passed = unknown == 0 and verdict.group(1) == "PASS" and status == 0
    return report(NAME, passed, str(unknown), limit)


if __name__ == "__main__":
    sys.exit(main())

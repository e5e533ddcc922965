#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from checks import CheckError, fail, file_list, report, simulate

NAME = "bist_netlist"
RUNS = ["clean", "stuck cells", "after the stuck cells"]
STUCK_TABLE = 4
STUCK_BANK = 1
IDLE = 0x200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    limit = "0"

    try:
        work = Path(args.work)
        files = file_list(work, args.netlist, ["tb/sram_models.sv", "tests/bist_netlist_tb.sv"])
        status, text = simulate("bist_netlist_tb", files, work / "bist.log", [])
    except CheckError as error:
        return fail(NAME, error, limit)

    for line in re.findall(r"^bist: .*$", text, re.M):
        print(line)
    identity = re.search(r"^bist: ID \S+, (\d+) tones, (\d+) memories$", text, re.M)
    placed = re.search(r"^bist: stuck cells placed in (\d+) memories$", text, re.M)
    left = re.search(r"^bist: stuck cells left in (\d+) memories$", text, re.M)
    enable = re.search(r"^bist: A_BIST_EN changed next to an access (\d+) times$", text, re.M)
    results = {}
    for name in RUNS:
        results[name] = re.search(
            rf"^bist: {name} done after about \S+ us, BIST 0x([0-9a-fA-Fxz]{{8}}), STATUS 0x([0-9a-fA-Fxz]{{8}}), "
            rf"irq ([01xz]) rose (\d+) times, A_BIST_EN changed (\d+) times$", text, re.M)
    if status != 0 or not identity or not placed or not left or not enable or not all(results.values()):
        return fail(NAME, f"the BIST simulation ended without every result (exit status {status}), "
                          f"see {work / 'bist.log'}", limit)

    tones, memories = int(identity.group(1)), int(identity.group(2))
    stuck = 1 << (16 + STUCK_TABLE) | 1 << (16 + 2 * tones + STUCK_BANK)
    expected = {"clean": 0x6, "stuck cells": 0x2 | stuck, "after the stuck cells": 0x6}
    misses = 0
    for name in RUNS:
        bist, status_register, irq, rises, changes = results[name].groups()
        if re.search(r"[xz]", bist + status_register + irq, re.I):
            print(f"bist_netlist: {name}: unknown bits in BIST 0x{bist}, STATUS 0x{status_register} or irq {irq}")
            misses += 1
            continue
        value = int(bist, 16)
        failing = [index for index in range(memories) if value >> (16 + index) & 1]
        print(f"bist_netlist: {name}: DONE {value >> 1 & 1}, PASS {value >> 2 & 1}, "
              f"memories failing {failing or 'none'}, BIST 0x{value:08x} against 0x{expected[name]:08x}")
        if (value != expected[name] or int(status_register, 16) != IDLE or irq != "0" or int(rises) != 0
                or int(changes) != 2 * memories):
            misses += 1
    if int(placed.group(1)) != 2 or int(left.group(1)) != 0 or int(enable.group(1)) != 0:
        misses += 1
    print(f"bist_netlist: {misses} of {len(RUNS) + 1} results differ from the specification "
          f"(the {len(RUNS)} runs and the stuck-cell placement)")
    return report(NAME, misses == 0, str(misses), limit)


if __name__ == "__main__":
    sys.exit(main())

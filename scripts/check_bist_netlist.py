#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from checks import CheckError, fail, file_list, report, simulate

NAME = "bist_netlist"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    limit = "0"

    try:
        work = Path(args.work)
        files = file_list(work, args.netlist, ["tests/bist_netlist_tb.sv"])
        status, text = simulate("bist_netlist_tb", files, work / "bist.log", [])
    except CheckError as error:
        return fail(NAME, error, limit)

    for line in re.findall(r"^bist: .*$", text, re.M):
        print(line)
    memories = re.search(r"^bist: ID \S+, \d+ tones, (\d+) memories$", text, re.M)
    done = re.search(r"^bist: done after about \S+ us, BIST 0x([0-9a-fA-Fxz]{8})$", text, re.M)
    verdict = re.search(r"^BIST (PASS|FAIL)$", text, re.M)
    if not memories or not done or not verdict:
        return fail(NAME, f"the BIST simulation ended without a result (exit status {status}), "
                          f"see {work / 'bist.log'}", limit)
    if re.search(r"[xz]", done.group(1), re.I):
        return fail(NAME, f"BIST register read 0x{done.group(1)}, with unknown bits", limit)
    value = int(done.group(1), 16)
    failing = bin((value >> 16) & ((1 << int(memories.group(1))) - 1)).count("1")
    print(f"bist_netlist: DONE {value >> 1 & 1}, PASS {value >> 2 & 1}, "
          f"{failing} of {memories.group(1)} memories failing")
    passed = verdict.group(1) == "PASS" and status == 0 and value & 0x7 == 0x6 and failing == 0
    return report(NAME, passed, str(failing), limit)


if __name__ == "__main__":
    sys.exit(main())

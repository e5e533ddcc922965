#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from checks import CheckError, fail, file_list, report, require, simulate

CHAINS = 8
NAME = "scan"

# synthesis names a falling-edge register $_DFF_N.., $_DFFE_N.. and so on; such a flop takes
# its bit half a cycle after the flop before it, so it adds no cycle to the chain's latency
FALLING_EDGE = re.compile(r"\$_[A-Z]*DFF[A-Z]*_N")


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.match(r"chain (\d+): scan_in adc_hi\[(\d+)\], (\d+) flops, scan_out port_data\[(\d+)\]$", line)
        if header:
            chain, scan_in, count, scan_out = (int(value) for value in header.groups())
            if scan_in != chain or scan_out != chain:
                raise CheckError(f"{path}:{number}: chain {chain} enters on adc_hi[{scan_in}] "
                                 f"and leaves on port_data[{scan_out}]")
            current = chains[chain] = {"count": count, "flops": []}
        elif line.startswith("  ") and current is not None and line.strip():
            current["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise CheckError(f"{path}:{number}: unexpected line: {line[:80]}")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if entry["count"] != len(entry["flops"]):
            raise CheckError(f"{path}: chain {chain} says {entry['count']} flops and lists {len(entry['flops'])}")
    return chains


# flip-flops of the netlist by instance name; spare flops stay out of the chains by design
def netlist_flops(path):
    flops = set()
    pattern = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    for master, instance in pattern.findall(Path(path).read_text()):
        name = instance.lstrip("\\").replace("\\", "")
        if not name.startswith("spare_"):
            flops.add(name)
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    limit = f"{CHAINS}/{CHAINS}"

    try:
        require(args.netlist, args.chains)
        chains = read_chains(args.chains)

        # every functional flop in exactly one chain
        listed = [flop for entry in chains.values() for flop in entry["flops"]]
        flops = netlist_flops(args.netlist)
        doubled = len(listed) - len(set(listed))
        outside = flops - set(listed)
        absent = set(listed) - flops
        print(f"scan: {len(flops)} flops in the netlist, {len(listed)} in {CHAINS} chains "
              f"of {min(len(e['flops']) for e in chains.values())} to {max(len(e['flops']) for e in chains.values())}")
        for label, names in (("not in a chain", outside), ("in a chain, not in the netlist", absent)):
            if names:
                print(f"scan: {len(names)} flops {label}, such as {sorted(names)[0]}")
        if doubled:
            print(f"scan: {doubled} flops listed twice")

        work = Path(args.work)
        files = file_list(work, args.netlist, ["tests/scan_shift_tb.sv"])
        latencies = []
        for chain in range(CHAINS):
            falling = [flop for flop in chains[chain]["flops"] if FALLING_EDGE.search(flop)]
            for flop in falling:
                print(f"scan: chain {chain} holds the falling-edge flop {flop}")
            latencies.append(f"+cycles{chain}={len(chains[chain]['flops']) - len(falling)}")
        status, text = simulate("scan_shift_tb", files, work / "shift.log", latencies)
    except CheckError as error:
        return fail(NAME, error, limit)

    results = re.findall(r"^scan: chain (\d) of \d+ cycles .* (pass|fail.*)$", text, re.M)
    for line in re.findall(r"^scan: .*$", text, re.M):
        print(line)
    if len(results) != CHAINS or not re.search(r"^SCAN (PASS|FAIL)", text, re.M):
        return fail(NAME, f"the shift simulation gave {len(results)} chain results (exit status {status}), "
                          f"see {work / 'shift.log'}", limit)
    passing = sum(1 for _, verdict in results if verdict == "pass")
    passed = (passing == CHAINS and status == 0 and re.search(r"^SCAN PASS$", text, re.M) is not None
              and not outside and not absent and not doubled)
    return report(NAME, passed, f"{passing}/{CHAINS}", limit)


if __name__ == "__main__":
    sys.exit(main())

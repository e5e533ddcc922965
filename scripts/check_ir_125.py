#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from checks import CheckError, bench_activity, fail, layout_script, pin_activity, report, require

NAME = "ir_125"
LIMIT = 2.0
SCALE = 1.25
SUPPLY = 1.2
RAILS = ["VDD", "VSS"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--activity", required=True)
    args = parser.parse_args()
    limit = f"{LIMIT:.0f}%"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        require(args.netlist, args.db)
        saif, window, _ = bench_activity("workload", args.netlist, args.activity)
        pins = work / "workload_pins.saif"
        pin_activity(saif, args.netlist, "muslin_tb/dut", pins)
        log = work / "ir.log"
        status, text = layout_script("scripts/ir_drop.tcl", log, CHECK_DB=args.db, POWER_SAIF=pins,
                                     IR_WORK=work / "grid")
        if status != 0:
            raise CheckError(f"the power-grid analysis failed, see {log}")
    except CheckError as error:
        return fail(NAME, error, limit)

    print(f"{NAME}: workload activity from {window[0] / 1000:.1f} to {window[1] / 1000:.1f} us, typical corner")
    for line in re.findall(r"^ir: .*$", text, re.M):
        print(line)
    floating = re.search(r"^ir: (\d+) supply pins of cells and SRAMs on no net", text, re.M)
    drops = dict(re.findall(r"^ir: (\w+) worst (\S+) mV at", text, re.M))
    if not floating or sorted(drops) != RAILS:
        return fail(NAME, f"no drop for each rail in {log}", limit)

    # static drop is proportional to the current, so it scales with the power
    worst = 0.0
    for rail in RAILS:
        percent = SCALE * float(drops[rail]) / 1000.0 / SUPPLY * 100.0
        print(f"{NAME}: {rail} {percent:.2f}% of {SUPPLY} V at {SCALE} times the workload's power "
              f"({float(drops[rail]):.2f} mV at 1.0, scaled)")
        worst = max(worst, percent)
        if percent > LIMIT:
            print(f"{NAME}: {rail} drop above {LIMIT:.0f}%")
    if int(floating.group(1)):
        print(f"{NAME}: cells without a supply connection draw no current, so the drop is understated")
    return report(NAME, worst <= LIMIT and not int(floating.group(1)), f"{worst:.2f}%", limit)


if __name__ == "__main__":
    sys.exit(main())

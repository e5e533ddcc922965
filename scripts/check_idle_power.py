#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from checks import CheckError, bench_activity, fail, layout_script, pin_activity, report, require

NAME = "idle_power"
LIMIT = 15.0
MIN_ANNOTATED = 95.0
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


# watts by group from the power report; standard cells are all but SRAMs and pads
def read_power(text, label):
    power = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)\s", text, re.M)
        if not row:
            raise CheckError(f"{label}: no {group} row in the power report")
        power[group] = float(row.group(1))
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not missing:
        raise CheckError(f"{label}: no activity annotation counts")
    share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(missing.group(1)))
    if share < MIN_ANNOTATED:
        raise CheckError(f"{label}: activity on {share:.1f}% of the pins, under {MIN_ANNOTATED:.0f}%")
    power["cells"] = power["Total"] - power["Macro"] - power["Pad"]
    power["annotated"] = share
    return power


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
        power = {}
        for run in ("idle", "workload"):
            saif, window, _ = bench_activity(run, args.netlist, args.activity)
            pins = work / f"{run}_pins.saif"
            pin_activity(saif, args.netlist, "muslin_tb/dut", pins)
            status, text = layout_script("scripts/power.tcl", work / f"{run}_power.log", CHECK_DB=args.db,
                                         POWER_SAIF=pins)
            if status != 0:
                raise CheckError(f"power analysis of the {run} run failed, see {work / f'{run}_power.log'}")
            power[run] = read_power(text, run)
            for note in re.findall(r"^power: .*$", text, re.M):
                print(note)
            value = power[run]
            print(f"{NAME}: {run} from {window[0] / 1000:.1f} to {window[1] / 1000:.1f} us, standard cells "
                  f"{1000 * value['cells']:.2f} mW (sequential {1000 * value['Sequential']:.2f}, combinational "
                  f"{1000 * value['Combinational']:.2f}, clock {1000 * value['Clock']:.2f}); SRAMs "
                  f"{1000 * value['Macro']:.2f} mW and pads {1000 * value['Pad']:.2f} mW left out; "
                  f"activity on {value['annotated']:.1f}% of pins")
    except CheckError as error:
        return fail(NAME, error, limit)

    if power["workload"]["cells"] <= 0.0:
        return fail(NAME, "no standard-cell power in the workload run", limit)
    ratio = 100.0 * power["idle"]["cells"] / power["workload"]["cells"]
    print(f"{NAME}: typical corner; idle is {ratio:.1f}% of the 1 Mpt/s workload")
    if ratio > LIMIT:
        print(f"{NAME}: idle above {LIMIT:.0f}% of the workload")
    return report(NAME, ratio <= LIMIT, f"{ratio:.1f}%", limit)


if __name__ == "__main__":
    sys.exit(main())

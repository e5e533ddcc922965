#!/usr/bin/env python3

import argparse
import os
import re
import sys

from check_floorplan import BANK, TABLE, bbox, read_def, read_lef

parser = argparse.ArgumentParser(description="Write the spare-cell map of a layout: every group, its cells and their input ties.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--target", default="make spare-map")
parser.add_argument("--mark-used", action="store_true",
                    help="add a state column, used or left, and name the nets on the inputs of used cells")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = {}
for lef in [os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, "sg13g2_io.lef"),
            os.path.join(platform, "bondpad_70x70.lef"), os.path.join(kit, "sg13g2_sram", "lef", f"{TABLE}.lef"),
            os.path.join(platform, f"{BANK}.lef")]:
    read_lef(lef, macros)
design = read_def(args.def_file)
components = design["components"]

pin_net = {}
drivers = {}
for net_name, net in design["nets"].items():
    for component, pin in net["pins"]:
        pin_net[(component, pin)] = net_name
        if component != "PIN" and macros[components[component]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
            drivers[net_name] = (component, pin)


def tie_of(net_name):
    # the tie cell behind a net, through any buffers that repair put on it
    buffers = []
    while net_name in drivers:
        component, pin = drivers[net_name]
        master = components[component]["master"]
        if master in ("sg13g2_tielo", "sg13g2_tiehi"):
            level = "low" if master == "sg13g2_tielo" else "high"
            return f"{level} from {component}" + (f" through {' '.join(buffers)}" if buffers else "")
        if not master.startswith("sg13g2_buf_"):
            return f"driven by {component}/{pin}"
        buffers.append(component)
        net_name = pin_net.get((component, "A"))
    return "undriven"


def loads_of(net_name):
    # the cells that a net feeds, through any buffers that repair put on it
    loads = []
    for component, pin in design["nets"][net_name]["pins"]:
        if drivers.get(net_name) == (component, pin):
            continue
        if component != "PIN" and components[component]["master"].startswith("sg13g2_buf_") \
                and (component, "X") in pin_net:
            loads += loads_of(pin_net[(component, "X")])
        else:
            loads.append(component)
    return loads


groups = {}
for name in components:
    match = re.match(r"spare_(\d+)_(\d+)_(\w+)$", name)
    if match:
        groups.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
if not groups:
    sys.exit(f"{args.def_file}: no spare groups")

rows = []
for (column, row), names in sorted(groups.items()):
    boxes = [bbox(components[name], macros) for name in names]
    group_x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    group_y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    for name, box in sorted(zip(names, boxes)):
        master = components[name]["master"]
        inputs = []
        off_tie = False
        for pin, info in sorted(macros[master]["pins"].items()):
            if info["direction"] != "INPUT" or info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if net is None:
                inputs.append(f"{pin}: open")
                off_tie = True
            elif pin == "CLK":
                inputs.append(f"{pin}: clock from {net}")
            elif not tie_of(net).startswith(("low from", "high from")):
                inputs.append(f"{pin}: {net} {tie_of(net)}" if args.mark_used else f"{pin}: {tie_of(net)}")
                off_tie = True
            else:
                inputs.append(f"{pin}: {tie_of(net)}")
        outputs = [pin for pin, info in sorted(macros[master]["pins"].items())
                   if info["direction"] == "OUTPUT" and info["use"] not in ("POWER", "GROUND")]
        loads = [f"{pin}: {pin_net[(name, pin)]}" for pin in outputs if (name, pin) in pin_net]
        fields = [f"{column}_{row}", f"{group_x:.1f}", f"{group_y:.1f}", name, master,
                  f"{box[0]:.2f}", f"{box[1]:.2f}", "; ".join(inputs) or "-", "; ".join(loads) or "open"]

        # a tie cell counts as used once logic outside the spare groups takes its level
        if args.mark_used and master in ("sg13g2_tielo", "sg13g2_tiehi"):
            taken = [load for pin in outputs if (name, pin) in pin_net for load in loads_of(pin_net[(name, pin)])
                     if not re.match(r"spare_\d+_\d+_", load)]
            fields.append("used" if taken else "left")
        elif args.mark_used:
            fields.append("used" if off_tie or loads else "left")
        rows.append(fields)

with open(args.out, "w") as handle:
    handle.write(f"# generated by {args.target} (flow/spare_map.py) from {args.def_file}; do not edit\n")
    header = "group,group_x_um,group_y_um,instance,cell,x_um,y_um,inputs,outputs"
    handle.write(header + (",state\n" if args.mark_used else "\n"))
    for fields in rows:
        handle.write(",".join(f'"{field}"' if "," in field else field for field in fields) + "\n")
used = f", {sum(row[-1] == 'used' for row in rows)} used" if args.mark_used else ""
print(f"spare map: {len(groups)} groups, {len(rows)} cells{used} from {args.def_file} into {args.out}")

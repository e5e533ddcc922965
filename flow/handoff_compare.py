import argparse
import os
import re
import subprocess
import sys

EXCEPTIONS = ("set_multicycle_path", "set_max_delay", "set_min_delay", "set_false_path")


def names(kind, text):
    """Object names of one kind in a command as write_sdc words it, braced: [get_ports {a b}]."""
    found = []
    for group in re.findall(kind + r"\s+\{([^}]*)\}", text):
        found += group.split()
    return found


def commands(sdc_text):
    """The SDC's commands, each with its continuation lines joined."""
    found = []
    pending = ""
    for line in sdc_text.splitlines(keepends=True):
        pending += line
        if line.rstrip().endswith("\\"):
            continue
        if pending.strip():
            found.append(pending)
        pending = ""
    return found


def port_lines(sdc_commands):
    """Commands that name nothing inside the chip, as a wrapper around the view can take them."""
    kept = []
    for command in sdc_commands:
        stripped = command.lstrip()
        if stripped.startswith("#") or stripped.startswith("current_design"):
            continue
        if re.search(r"get_pins|get_cells|get_nets|get_lib_pins", command):
            continue
        kept.append(command)
    return kept


def unexcepted(sdc_commands, inputs):
    """The same commands without path exceptions, with the asynchronous inputs clocked."""
    kept = [c for c in sdc_commands if not c.lstrip().startswith(EXCEPTIONS)]
    delayed = set()
    for command in kept:
        if command.lstrip().startswith("set_input_delay"):
            delayed.update(names("get_ports", command))
    clocks = set()
    for command in kept:
        if command.lstrip().startswith("create_clock"):
            clocks.update(names("get_ports", command))
    cased = set()
    for command in kept:
        if command.lstrip().startswith("set_case_analysis"):
            cased.update(names("get_ports", command))
    loose = sorted(p for p in inputs if p not in delayed | clocks | cased)
    for port in loose:
        kept.append("set_input_delay 0.0 -clock [get_clocks {clk_core}] [get_ports {%s}]\n" % port)
    return kept, loose


def latency_free(sdc_commands):
    """Bounds with -ignore_clock_latency, which a view cannot carry: (ports, capture clocks) and clock pairs."""
    bounds = []
    pairs = set()
    for command in sdc_commands:
        if not command.lstrip().startswith("set_max_delay") or "-ignore_clock_latency" not in command:
            continue
        origin = re.search(r"-from\s+(.*?)(?=-to\s|\s\d|$)", command, re.S)
        target = re.search(r"-to\s+(.*?)(?=-from\s|\s\d|$)", command, re.S)
        ports = []
        for part in (origin, target):
            if part:
                ports += names("get_ports", part.group(1))
        captures = names("get_clocks", target.group(1)) if target else []
        if ports:
            bounds.append((set(ports), set(captures)))
        elif origin and target:
            pairs.update((start, end) for start in names("get_clocks", origin.group(1)) for end in captures)
    return bounds, pairs


def hold_cut(sdc_commands):
    """Inputs whose hold the SDC cuts from the pin, so that the view has no hold arc for them."""
    cut = set()
    for command in sdc_commands:
        if command.lstrip().startswith("set_false_path") and "-hold" in command and "-to" not in command:
            cut.update(names("get_ports", command))
    return cut


def chip_ports(netlist):
    """Port declarations of muslin_chip in the netlist: (direction, range, name)."""
    text = open(netlist).read(400000)
    header = re.search(r"module\s+muslin_chip\s*\((.*?)\);", text, re.S)
    order = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():]
    declared = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
    return order, declared


def wrapper(netlist, path):
    order, declared = chip_ports(netlist)
    lines = ["module muslin_board (%s);" % ", ".join(order)]
    for direction, width, name in declared:
        lines.append("  %s %s%s;" % (direction, width + " " if width else "", name))
    lines.append("  muslin_chip u_chip (%s);" % ", ".join(".%s(%s)" % (n, n) for n in order))
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    inputs = []
    for direction, width, name in declared:
        if direction != "input":
            continue
        if width:
            high, low = (int(x) for x in width.strip("[]").split(":"))
            inputs += ["%s[%d]" % (name, i) for i in range(low, high + 1)]
        else:
            inputs.append(name)
    return inputs


def run_ports(label, work, env_vars, root):
    env = dict(os.environ)
    env.update(env_vars)
    env["PORTS_REPORT"] = os.path.join(work, label + ".tsv")
    log = os.path.join(work, label + ".log")
    with open(log, "w") as out:
        status = subprocess.call(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                  os.path.join(root, "flow/handoff_ports.tcl")],
                                 stdout=out, stderr=subprocess.STDOUT, env=env, cwd=root)
    text = open(log).read()
    if status != 0 or "ports: report written" not in text or re.search(r"^Error", text, re.M):
        sys.exit("handoff-compare: %s timing failed, see %s" % (label, log))
    worst = {}
    for line in open(env["PORTS_REPORT"]):
        side, port, launch, capture, slack, _ = line.rstrip("\n").split("\t")
        key = (side, port, launch, capture)
        worst[key] = min(worst.get(key, float("inf")), float(slack))
    if not worst:
        sys.exit("handoff-compare: %s timing found no port path" % label)
    return worst


def compare(flat, view, skip, tolerance):
    rows = []
    for key in sorted(set(flat) | set(view)):
        if key in skip:
            continue
        if key not in flat or key not in view:
            rows.append((key, flat.get(key), view.get(key), None, "unmatched"))
            continue
        difference = view[key] - flat[key]
        rows.append((key, flat[key], view[key], difference, "fail" if difference > tolerance else "ok"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="the corner's cell, pad and SRAM views")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell, pad, bond-pad and SRAM LEFs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--view", required=True, help="the corner's Liberty view")
    parser.add_argument("--abstract", required=True, help="the LEF view")
    parser.add_argument("--mode-sdc", required=True, help="the committed SDC of the mode")
    parser.add_argument("--handoff-sdc", required=True, help="the hand-off SDC of the mode")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ns by which the view may be easier")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    root = os.getcwd()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    absolute = lambda paths: " ".join(os.path.abspath(p) for p in paths)

    # the wrapper and its constraints
    board = os.path.join(work, "muslin_board.v")
    inputs = wrapper(args.netlist, board)
    handoff = commands(open(args.handoff_sdc).read())
    bounds, pairs = latency_free(handoff)
    cut = hold_cut(handoff)
    plain, loose = unexcepted(handoff, inputs)
    sdc_files = {
        "view_signed_off.sdc": port_lines(handoff),
        "flat_unexcepted.sdc": plain,
        "view_unexcepted.sdc": port_lines(plain),
    }
    for name, lines in sdc_files.items():
        with open(os.path.join(work, name), "w") as out:
            out.write("".join(lines))

    cell_lib = args.libs[0]
    flat = {"PORTS_LEFS": absolute(args.lefs), "PORTS_LIBS": absolute(args.libs),
            "PORTS_NETLIST": os.path.abspath(args.netlist), "PORTS_TOP": "muslin_chip",
            "PORTS_SPEF": os.path.abspath(args.spef)}
    view = {"PORTS_LEFS": absolute([args.lefs[0], args.abstract]),
            "PORTS_LIBS": absolute([cell_lib, args.view]),
            "PORTS_NETLIST": board, "PORTS_TOP": "muslin_board"}

    # signed-off: the flat chip under the committed SDC, the view under the port lines of the
    # hand-off SDC; unexcepted: both without path exceptions, asynchronous inputs clocked
    results = {}
    results["flat_signed_off"] = run_ports("flat_signed_off", work,
                                           dict(flat, PORTS_SDC=os.path.abspath(args.mode_sdc),
                                                PORTS_PADS=os.path.join(work, "pads.tsv")), root)
    results["view_signed_off"] = run_ports("view_signed_off", work,
                                           dict(view, PORTS_SDC=os.path.join(work, "view_signed_off.sdc")), root)
    results["flat_unexcepted"] = run_ports("flat_unexcepted", work,
                                           dict(flat, PORTS_SDC=os.path.join(work, "flat_unexcepted.sdc")), root)
    results["view_unexcepted"] = run_ports("view_unexcepted", work,
                                           dict(view, PORTS_SDC=os.path.join(work, "view_unexcepted.sdc")), root)

    # bounds without clock latency, and unclocked ends, are compared only without exceptions
    def unlike(key):
        side, port, launch, capture = key
        if "-" in (launch, capture) or (launch, capture) in pairs:
            return True
        return any(port in ports and (not captures or capture in captures) for ports, captures in bounds)

    signed_keys = set(results["flat_signed_off"]) | set(results["view_signed_off"])
    skip_signed = {key for key in signed_keys if unlike(key)}
    plain_keys = set(results["flat_unexcepted"]) | set(results["view_unexcepted"])
    skip_plain = {key for key in plain_keys if key[0] == "min" and key[1] in cut}

    table = os.path.join(work, "compare.tsv")
    failed = 0
    worst = None
    with open(table, "w") as out:
        out.write("constraints\tside\tport\tlaunch\tcapture\tflat_ns\tview_ns\tview_minus_flat_ns\tresult\n")
        for label, flat_result, view_result, skipped in (
                ("signed-off", results["flat_signed_off"], results["view_signed_off"], skip_signed),
                ("unexcepted", results["flat_unexcepted"], results["view_unexcepted"], skip_plain)):
            for key, flat_slack, view_slack, difference, verdict in compare(flat_result, view_result, skipped,
                                                                             args.tolerance):
                cells = [label, *key,
                         "" if flat_slack is None else "%.4f" % flat_slack,
                         "" if view_slack is None else "%.4f" % view_slack,
                         "" if difference is None else "%+.4f" % difference, verdict]
                out.write("\t".join(cells) + "\n")
                if verdict != "ok":
                    failed += 1
                if difference is not None and (worst is None or difference > worst[0]):
                    worst = (difference, label, key)
            for key in sorted(skipped):
                out.write("\t".join([label, *key, "", "", "", "not compared"]) + "\n")

    if worst is None:
        sys.exit("handoff-compare %s: FAIL, no port path was compared" % args.corner)
    print("handoff-compare %s: asynchronous inputs timed from clk_core without exceptions: %s"
          % (args.corner, " ".join(loose) or "none"))
    print("handoff-compare %s: not compared: %d port paths under bounds without clock latency, "
          "%d hold paths of inputs whose hold is cut (%s)"
          % (args.corner, len(skip_signed), len(skip_plain), " ".join(sorted(cut))))
    summary = "worst view minus flat %+.4f ns (%s, %s %s from %s to %s)" % (
        worst[0], worst[1], worst[2][0], worst[2][1], worst[2][2], worst[2][3])
    status = "PASS" if failed == 0 else "FAIL"
    print("handoff-compare %s: %s, %d of the rows fail or are unmatched, tolerance %.3f ns, %s; table %s"
          % (args.corner, status, failed, args.tolerance, summary, table))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

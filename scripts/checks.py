import fcntl
import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# layout-only cells in the netlist that have no function
PHYSICAL_STUBS = "module bondpad_70x70 (inout pad);\nendmodule\n"

# the SRAM model goes first, as sign-off reads it, because the testbench uses its package
BENCH_FILES = ["tb/sram_models.sv", "tb/adc_source.sv", "tb/spi_master.sv", "tb/port_receiver.sv",
               "tb/port_monitor.sv", "tb/muslin_tb.sv"]


class CheckError(Exception):
    pass


def require(*paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CheckError("missing " + ", ".join(missing))


# sources, the netlist, then the kit's models as libraries
def file_list(work, netlist, sources):
    require(netlist, *sources, *KIT_MODELS)
    work.mkdir(parents=True, exist_ok=True)
    stubs = work / "physical_cells.v"
    stubs.write_text(PHYSICAL_STUBS)
    lines = [str(source) for source in sources] + [str(netlist), str(stubs)]
    lines += [f"-v {model}" for model in KIT_MODELS]
    path = work / "files.f"
    path.write_text("\n".join(lines) + "\n")
    return path


# the simulator of the tool layer takes TOP FILE_LIST LOG and plusargs, and writes SAIF
# activity between two times in ps when SIM_ACTIVITY names a file
def simulate(top, files, log, plusargs, activity=None, window_ps=None):
    command = os.environ.get("NETLIST_SIM")
    if not command:
        raise CheckError("no simulator command: NETLIST_SIM is not set (run through make)")
    environment = dict(os.environ)
    if activity is not None:
        environment["SIM_ACTIVITY"] = str(activity)
        environment["SIM_ACTIVITY_FROM"] = str(window_ps[0])
        environment["SIM_ACTIVITY_TO"] = str(window_ps[1])
        Path(activity).unlink(missing_ok=True)
    try:
        result = subprocess.run(shlex.split(command) + [top, str(files), str(log)] + list(plusargs),
                                env=environment, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation of {top} timed out after 1800 s")
    if not Path(log).is_file():
        raise CheckError(f"simulation of {top} wrote no log {log}")
    return result.returncode, Path(log).read_text(errors="replace")


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}


def bench_verdict(text, status):
    if re.search(r"^BENCH FAIL", text, re.M):
        return "FAIL " + re.search(r"^BENCH FAIL.*$", text, re.M).group(0)[11:][:200]
    if status != 0:
        return f"FAIL exit status {status}"
    if not re.search(r"^BENCH PASS$", text, re.M):
        return "FAIL no BENCH PASS line"
    return "PASS"


def saif_duration_ps(path):
    head = Path(path).read_text(errors="replace")[:4096]
    scale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", head)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    if not scale or not duration:
        raise CheckError(f"{path}: no TIMESCALE or DURATION")
    unit = {"ps": 1, "ns": 1000, "us": 1000000}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


# activity of a testbench run over the window that it reports: the run must pass in full and
# print FIGURE RUN_from_ns and RUN_to_ns, then runs again up to the window's end with activity
# recorded; a result is reused while the digest of its inputs holds
def bench_activity(run, netlist, work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    with open(work / f"{run}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return locked_activity(run, netlist, work)


def locked_activity(run, netlist, work):
    cases = sorted(Path("tests/cases").glob(f"{run}_*.hex")) + sorted(Path("tests/cases").glob("tables_*.hex"))
    files = file_list(work, netlist, BENCH_FILES)
    inputs = digest([netlist, *BENCH_FILES, *cases])
    saif = work / f"{run}.saif"
    stamp = work / f"{run}.inputs"
    full_log = work / f"{run}.log"
    if saif.is_file() and stamp.is_file() and stamp.read_text().split()[0] == inputs:
        window = tuple(float(value) for value in stamp.read_text().split()[1:3])
        return saif, window, full_log.read_text(errors="replace")

    plusargs = [f"+test={run}", "+seed=1", "+period_ns=8.333"]
    status, text = simulate("muslin_tb", files, full_log, plusargs)
    verdict = bench_verdict(text, status)
    if verdict != "PASS":
        raise CheckError(f"{run} run on {netlist}: {verdict}")
    values = figures(text)
    if f"{run}_from_ns" not in values or f"{run}_to_ns" not in values:
        raise CheckError(f"{run} run printed no FIGURE {run}_from_ns and {run}_to_ns")
    window = (values[f"{run}_from_ns"], values[f"{run}_to_ns"])
    if window[1] <= window[0]:
        raise CheckError(f"{run} run gave an empty window {window[0]:.0f} to {window[1]:.0f} ns")

    window_ps = (int(window[0] * 1000), int(window[1] * 1000))
    status, _ = simulate("muslin_tb", files, work / f"{run}_activity.log", plusargs, saif, window_ps)
    if status != 0 or not saif.is_file():
        raise CheckError(f"{run} activity run failed, see {work / f'{run}_activity.log'}")
    duration = saif_duration_ps(saif)
    if not 0 <= window_ps[1] - window_ps[0] - duration <= 10000:
        raise CheckError(f"{saif} covers {duration} ps, the window is {window_ps[1] - window_ps[0]} ps")
    stamp.write_text(f"{inputs} {window[0]} {window[1]}\n")
    return saif, window, text


# names as the netlist writes them: escaped identifiers lose the backslash and the space
def plain_name(text):
    text = text.strip()
    return text[1:].rstrip() if text.startswith("\\") else text


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# the net on each pin of each cell instance of a flat netlist, bus pins by bit
def netlist_pins(netlist):
    text = Path(netlist).read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for master, instance, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in connection.findall(connections):
            if net.startswith("{"):
                bits = [item.strip() for item in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                for index, bit in enumerate(bits):
                    if "'" not in bit:
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = plain_name(bit)
            elif net and "'" not in net:
                pins[pin] = plain_name(net)
        instances[plain_name(instance)] = pins
    return instances


# The simulator records the netlist's nets but not the pins of the kit's cell models, while
# the power analysis reads activity by pin, so each pin is given the activity of its net.
def pin_activity(net_saif, netlist, scope, pin_saif):
    text = Path(net_saif).read_text(errors="replace")
    head = re.search(r"\(TIMESCALE [^)]*\)\s*\(DURATION \d+\)", text)
    if not head:
        raise CheckError(f"{net_saif}: no TIMESCALE or DURATION")
    levels = [part for part in scope.split("/") if part]
    position = 0
    for level in levels:
        match = re.compile(r"\(INSTANCE " + re.escape(saif_name(level)) + r"\s").search(text, position)
        if not match:
            raise CheckError(f"{net_saif}: no instance {scope}")
        position = match.end()
    block = re.compile(r"\(NET\s(.*?)\n\)", re.S).search(text, position)
    if not block:
        raise CheckError(f"{net_saif}: no nets under {scope}")
    nets = {}
    for name, values in re.findall(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)(?: \(TC \d+\))?(?: \(IG \d+\))?)\)$",
                                   block.group(1), re.M):
        nets[name.replace("\\", "")] = values
    if not nets:
        raise CheckError(f"{net_saif}: no net activity under {scope}")

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             head.group(0), "(INSTANCE muslin_chip", "(NET"]
    lines += [f"({saif_name(name)} {values})" for name, values in nets.items()]
    lines.append(")")
    annotated = 0
    for instance, pins in netlist_pins(netlist).items():
        known = [(pin, nets[net]) for pin, net in pins.items() if net in nets]
        if known:
            lines.append(f"(INSTANCE {saif_name(instance)}")
            lines.append("(NET")
            lines += [f"({saif_name(pin)} {values})" for pin, values in known]
            lines += [")", ")"]
            annotated += len(known)
    lines += [")", ")"]
    Path(pin_saif).write_text("\n".join(lines) + "\n")
    return annotated


def report(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
    return 0 if passed else 1


# a Tcl script in place and route, with settings passed in the environment
def layout_script(script, log, **settings):
    command = os.environ.get("PNR")
    if not command:
        raise CheckError("no place-and-route command: PNR is not set (run through make)")
    environment = dict(os.environ)
    environment.update({name: str(value) for name, value in settings.items()})
    try:
        result = subprocess.run(shlex.split(command) + [str(script)], env=environment, timeout=3600,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script} timed out after 3600 s")
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def fail(name, reason, limit):
    print(f"{name}: {reason}")
    print(f"CHECK {name} FAIL - {limit}")
    return 1


if __name__ == "__main__":
    sys.exit("checks.py is imported by the check scripts")

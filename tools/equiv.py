#!/usr/bin/env python3
import argparse
import os
import shutil
import string
import subprocess
import sys
from pathlib import Path

TOOLS = Path(__file__).resolve().parent
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"

# the reference keeps library cells as instances, so it reads the libraries that synthesis reads
REFERENCE_LIBS = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    KIT / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
]


def run(command, log, cwd=None, timeout=None):
    print("+", " ".join(str(word) for word in command), flush=True)
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"equiv: {command[0]} still running after {timeout} s", flush=True)
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="muslin_chip")
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget of the proof, s")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # the checker refuses paths through links and inputs in its working folder
    out = Path(os.path.realpath(args.out))
    shutil.rmtree(out, ignore_errors=True)
    inputs = out / "in"
    inputs.mkdir(parents=True)

    reference = [
        "gatesyn", "ref", "--top", args.top, "-o", inputs / "ref.v",
        "--findings", inputs / "ref.findings",
    ]
    for lib in REFERENCE_LIBS:
        reference += ["--lib", lib]
    if run(reference + [Path(f).resolve() for f in args.rtl], out / "ref.log") != 0:
        print(f"equiv: FAIL, the reference was not written, see {out / 'ref.log'}")
        return 1

    # the chains leave on functional pins behind the test_mode mux, so no scan port is taken off
    shutil.copyfile(args.netlist, inputs / "net.v")
    shutil.copyfile(TOOLS / "equiv_pads.v", inputs / "pads.v")
    template = string.Template((TOOLS / "equiv_job.yaml").read_text())
    job = template.substitute(top=args.top, kit=KIT, budget=args.budget, threads=args.threads)
    (out / "job.yaml").write_text(job)

    code = run(["eqcheck", "--config", "job.yaml"], out / "run.log", cwd=out,
               timeout=args.budget + 120)
    verdict = [line for line in (out / "run.log").read_text().splitlines() if "Verdict:" in line]
    print(verdict[-1] if verdict else f"equiv: no verdict in {out / 'run.log'}")

    # a real difference can also end without an answer, so only exit 0 passes
    if code != 0:
        print(f"equiv: FAIL, exit {code}, see {out / 'run.log'}")
        return 1
    print(f"equiv: PASS, {args.netlist} equals the RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Four-state reset check: no control output is unknown once both resets have acted."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

from result import fail, passed, run_logged

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", help="gate-level netlist; the RTL is simulated without it")
    parser.add_argument("--design", nargs="*", help="design files in place of the RTL or netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", default=os.environ.get("CHECK_SIMULATE", ""))
    args = parser.parse_args()

    limit = "limit 0 unknown"
    os.makedirs(args.out, exist_ok=True)
    if not args.simulate:
        fail(args.name, "not run, no simulator command given", limit)

    memories = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.v")))
    bench = os.path.join(CHECKS, "blenheim_dpc_reset_tb.v")
    simulate = shlex.split(args.simulate)
    if args.design:
        design = [os.path.abspath(path) for path in args.design]
        cells = [os.path.join(CHECKS, "models/ICGx1_ASAP7_75t_L.v")]
    elif args.netlist:
        if not os.path.isfile(args.netlist):
            fail(args.name, f"not run, netlist {args.netlist} is missing", limit)
        design = [os.path.abspath(args.netlist)]
        cell_dir = os.path.join(args.out, "cells")
        made = subprocess.run([sys.executable, os.path.join(CHECKS, "cell_models.py"), "--out", cell_dir],
                              capture_output=True, text=True)
        if made.returncode != 0:
            fail(args.name, f"not run, cell models: {made.stderr.strip()}", limit)
        cells = open(os.path.join(cell_dir, "cells.f")).read().split()
        simulate.append("--netlist")
    else:
        design = sorted(glob.glob(os.path.join(ROOT, "rtl/*.v")))
        cells = [os.path.join(CHECKS, "models/ICGx1_ASAP7_75t_L.v")]
    missing = [path for path in design + memories + cells + [bench] if not os.path.isfile(path)]
    if not design or missing:
        fail(args.name, f"not run, missing {' '.join(missing) or 'design files'}", limit)

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(design + memories + cells + [bench]) + "\n")

    log = os.path.join(args.out, "simulation.log")
    status = run_logged(simulate + [file_list, "blenheim_dpc_reset_tb", log], os.path.join(args.out, "command.log"))
    text = open(log).read() if os.path.isfile(log) else ""
    summary = re.search(r"^XCHECK samples core (\d+) ring (\d+) unknown (\d+)$", text, re.M)
    if status != 0 or not summary:
        fail(args.name, f"not run, simulator exit {status} without a summary, see {log}", limit)

    core, ring, unknown = (int(value) for value in summary.groups())
    if core < 600 or ring < 50:
        fail(args.name, f"only {core} core and {ring} ring samples", limit)
    first = re.search(r"^XCHECK unknown (\S+) at (\d+) ps$", text, re.M)
    if unknown:
        fail(args.name, f"{unknown} unknown samples, first {first.group(1)} at {first.group(2)} ps", limit)
    passed(args.name, f"0 unknown in {core} core and {ring} ring samples")


if __name__ == "__main__":
    main()

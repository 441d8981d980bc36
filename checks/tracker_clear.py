#!/usr/bin/env python3
"""Tracker clear check: the ring's clear command leaves every word of the tracker memory at zero."""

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
MEMORY = "tracker.memory.memory"
WORDS = 256


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", help="gate-level netlist; the RTL is simulated without it")
    parser.add_argument("--design", nargs="*", help="RTL files in place of rtl/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", default=os.environ.get("CHECK_SIMULATE", ""))
    args = parser.parse_args()

    limit = f"limit 0 of {WORDS} words uncleared"
    os.makedirs(args.out, exist_ok=True)
    if not args.simulate:
        fail(args.name, "not run, no simulator command given", limit)

    memories = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.v")))
    bench = os.path.join(CHECKS, "blenheim_dpc_tracker_clear_tb.v")
    simulate = shlex.split(args.simulate)
    if args.netlist:
        if not os.path.isfile(args.netlist):
            fail(args.name, f"not run, netlist {args.netlist} is missing", limit)
        # the flat netlist keeps the memory under its hierarchical name, escaped
        if not re.search(rf"^\s*fakeram7_256x32\s+\\{re.escape(MEMORY)}\s", open(args.netlist).read(), re.M):
            fail(args.name, f"not run, the netlist has no fakeram7_256x32 named {MEMORY}", limit)
        words = f"dut.\\{MEMORY} .words"
        design = [os.path.abspath(args.netlist)]
        cell_dir = os.path.join(args.out, "cells")
        made = subprocess.run([sys.executable, os.path.join(CHECKS, "cell_models.py"), "--out", cell_dir],
                              capture_output=True, text=True)
        if made.returncode != 0:
            fail(args.name, f"not run, cell models: {made.stderr.strip()}", limit)
        cells = open(os.path.join(cell_dir, "cells.f")).read().split()
        simulate.append("--netlist")
    else:
        words = f"dut.{MEMORY}.words"
        if args.design is not None:
            design = [os.path.abspath(path) for path in args.design]
        else:
            design = sorted(glob.glob(os.path.join(ROOT, "rtl/*.v")))
        cells = [os.path.join(CHECKS, "models/ICGx1_ASAP7_75t_L.v")]
    missing = [path for path in design + memories + cells + [bench] if not os.path.isfile(path)]
    if not design or missing:
        fail(args.name, f"not run, missing {' '.join(missing) or 'design files'}", limit)

    # the testbench reaches the memory's array through this macro
    macro_file = os.path.abspath(os.path.join(args.out, "tracker_words.v"))
    with open(macro_file, "w") as out:
        out.write(f"`define TRACKER_WORDS {words}\n")

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join([macro_file] + design + memories + cells + [bench]) + "\n")

    log = os.path.join(args.out, "simulation.log")
    status = run_logged(simulate + [file_list, "blenheim_dpc_tracker_clear_tb", log],
                        os.path.join(args.out, "command.log"))
    text = open(log).read() if os.path.isfile(log) else ""
    summary = re.search(r"^TRACKER words (\d+) uncleared (\d+), status read (\d+) times, busy (\d+)$", text, re.M)
    stopped = re.search(r"^TRACKER ((?:access|clear) .*)$", text, re.M)
    if stopped:
        fail(args.name, stopped.group(1), limit)
    if status != 0 or not summary:
        fail(args.name, f"not run, simulator exit {status} without a summary, see {log}", limit)

    total, uncleared, polls, busy = (int(value) for value in summary.groups())
    if total != WORDS:
        fail(args.name, f"only {total} words read", limit)
    if uncleared:
        first = re.findall(r"^TRACKER uncleared (\d+) (\S+)$", text, re.M)
        words_listed = ", ".join(f"{address} ({value})" for address, value in first)
        fail(args.name, f"{uncleared} of {total} words uncleared, first {words_listed}", limit)
    passed(args.name, f"0 of {total} words uncleared, the clear busy in {busy} of {polls} status reads")


if __name__ == "__main__":
    main()

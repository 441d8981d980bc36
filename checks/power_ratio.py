#!/usr/bin/env python3
"""Idle and quarter-load standard-cell power against the workload's, from gate-level activity."""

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
RUNS = ("workload", "idle", "quarter")
LIMITS = {"idle": 0.15, "quarter": 0.40}
SCOPE = "blenheim_dpc_tb.dut"
PERIOD_NS = 0.909
LEAST_ANNOTATED = 0.95


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}


def standard_cell_power(report):
    """Return (standard-cell watts, annotated share) from a power report, or raise ValueError."""
    rows = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
        if not match:
            raise ValueError(f"no {group} row")
        rows[group] = float(match.group(4))
    annotated = re.search(r"^saif\s+(\d+)$", report, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", report, re.M)
    if not annotated or not unannotated:
        raise ValueError("no activity annotation summary")
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    return rows["Total"] - rows["Macro"] - rows["Pad"], share


def simulate_run(args, run, file_list):
    """Simulate one bench run twice, the second time for its window's activity; return the activity file."""
    log = os.path.join(args.out, f"{run}.log")
    status = run_logged(shlex.split(args.simulate) + ["--netlist", file_list, "blenheim_dpc_tb", log,
                                                      f"+test={run}", f"+period_ns={PERIOD_NS}"],
                        os.path.join(args.out, f"{run}.command.log"))
    text = open(log).read() if os.path.isfile(log) else ""
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise RuntimeError(f"the {run} run did not pass on the netlist, see {log}")
    window = figures(text)
    start, end = window.get(f"{run}_start_ns"), window.get(f"{run}_end_ns")
    if start is None or end is None or end <= start:
        raise RuntimeError(f"the {run} run printed no window")

    activity = os.path.join(args.out, f"{run}.saif")
    log = os.path.join(args.out, f"{run}.activity.log")
    status = run_logged(shlex.split(args.simulate) + [
        "--netlist", "--activity", activity, SCOPE, str(int(start * 1000)), str(int(end * 1000)),
        file_list, "blenheim_dpc_tb", log, f"+test={run}", f"+period_ns={PERIOD_NS}"],
        os.path.join(args.out, f"{run}.activity.command.log"))
    duration = re.search(r"\(DURATION (\d+)\)", open(activity).read(4096)) if os.path.isfile(activity) else None
    window_ps = (end - start) * 1000
    if status != 0 or not duration or abs(int(duration.group(1)) - window_ps) > 0.01 * window_ps:
        raise RuntimeError(f"the {run} activity does not cover {start:.0f} to {end:.0f} ns, see {log}")

    pins = os.path.join(args.out, f"{run}.pins.saif")
    joined = subprocess.run([sys.executable, os.path.join(CHECKS, "pin_activity.py"), "--netlist", args.netlist,
                             "--activity", activity, "--scope", SCOPE, "--out", pins],
                            capture_output=True, text=True)
    if joined.returncode != 0:
        raise RuntimeError(f"the {run} activity could not be put on pins: {joined.stderr.strip()}")
    return pins, end - start


def measure(args):
    for path, what in ((args.netlist, "netlist"), (args.db, "database"), (args.spef, "parasitics"), (args.sdc, "constraints")):
        if not path or not os.path.isfile(path):
            raise RuntimeError(f"{what} {path} is missing")
    if not args.simulate or not args.layout:
        raise RuntimeError("no simulator or layout command given")

    cell_dir = os.path.join(args.out, "cells")
    made = subprocess.run([sys.executable, os.path.join(CHECKS, "cell_models.py"), "--out", cell_dir],
                          capture_output=True, text=True)
    if made.returncode != 0:
        raise RuntimeError(f"cell models: {made.stderr.strip()}")
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join([os.path.abspath(args.netlist)] + sorted(glob.glob(os.path.join(ROOT, "tb/models/*.v")))
                            + open(os.path.join(cell_dir, "cells.f")).read().split()
                            + [os.path.join(ROOT, "tb/blenheim_dpc_tb.sv")]) + "\n")

    for run in RUNS:
        pins, window_ns = simulate_run(args, run, file_list)
        report = os.path.join(args.out, f"{run}.power")
        environment = dict(os.environ, DB=args.db, SDC=args.sdc, SPEF=args.spef, ACTIVITY=pins,
                           SCOPE=SCOPE.replace(".", "/"))
        environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
        command = shlex.split(args.layout) + [os.path.join(CHECKS, "power.tcl")]
        if run_logged(command, report, environment) != 0:
            raise RuntimeError(f"the power report of the {run} run failed, see {report}")
        with open(report, "a") as out:
            out.write(f"window_ns {window_ns:.0f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--db", help="final layout database")
    parser.add_argument("--spef", help="extracted parasitics")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/func.sdc"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", default=os.environ.get("CHECK_SIMULATE", ""))
    parser.add_argument("--layout", default=os.environ.get("CHECK_LAYOUT", ""))
    parser.add_argument("--reports", action="store_true", help="only read the reports already in --out")
    args = parser.parse_args()
    for option in ("netlist", "db", "spef", "sdc", "out"):
        if getattr(args, option):
            setattr(args, option, os.path.abspath(getattr(args, option)))
    # the bench reads its case files from the project's root
    os.chdir(ROOT)

    limit = f"limits idle {LIMITS['idle']:.0%}, quarter {LIMITS['quarter']:.0%} of the workload"
    os.makedirs(args.out, exist_ok=True)
    if not args.reports:
        try:
            measure(args)
        except RuntimeError as error:
            fail(args.name, f"not run, {error}", limit)

    power = {}
    for run in RUNS:
        path = os.path.join(args.out, f"{run}.power")
        try:
            power[run], share = standard_cell_power(open(path).read())
        except (OSError, ValueError) as error:
            fail(args.name, f"not run, {path}: {error}", limit)
        if share < LEAST_ANNOTATED:
            fail(args.name, f"only {share:.1%} of the pins of the {run} run have activity", limit)
    if power["workload"] <= 0:
        fail(args.name, f"workload power is {power['workload']} W", limit)

    ratios = {run: power[run] / power["workload"] for run in LIMITS}
    figure = (f"idle {ratios['idle']:.1%}, quarter {ratios['quarter']:.1%} of {power['workload'] * 1000:.2f} mW "
              f"(idle {power['idle'] * 1000:.2f} mW, quarter {power['quarter'] * 1000:.2f} mW)")
    if any(ratios[run] > LIMITS[run] for run in LIMITS):
        fail(args.name, figure, limit)
    passed(args.name, figure)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Idle and quarter-load power against the workload's, at the slow and typical corners."""

import argparse
import fnmatch
import glob
import math
import os
import re
import shlex
import subprocess
import sys

from netlist import Unparsed, memory_clock_pins, read_netlist
from pin_activity import read_activity
from result import fail, passed, run_logged

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
RUNS = ("workload", "idle", "quarter")
LIMITS = {"idle": 0.15, "quarter": 0.40}
CORNERS = {"slow": "SS", "typical": "TT"}
GROUPS = (("clock", "Clock"), ("sequential", "Sequential"), ("combinational", "Combinational"),
          ("memories", "Macro"))
ROWS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
SCOPE = "blenheim_dpc_tb.dut"
PERIOD_NS = 0.909
LEAST_ANNOTATED = 0.95
THRESHOLDS = ("L", "R", "SL")
MEMORIES = 4
MEMORY_CLOCKS = 14
PICOSECONDS = {"fs": 0.001, "ps": 1, "ns": 1000}
CLOCK_LINE = re.compile(r"^clock (\S+) net (\S+) toggles (\d+) enable (\S+) high (\d+) unknown (\d+)$")


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"unparsed {what} '{text}'") from None
    if not math.isfinite(value) or value < 0:
        raise ValueError(f"unparsed {what} '{text}'")
    return value


def single(pattern, text, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise ValueError(f"no {what}")
    if len(found) > 1:
        raise ValueError(f"{len(found)} {what} lines")
    return found[0]


def close(value, reference):
    # the report rounds to six significant digits
    return abs(value - reference) <= 2e-4 * max(value, reference) + 1e-9


def read_report(text, corner):
    """Return the groups, standard-cell watts, annotated share and window of one report, or raise ValueError."""
    stated = single(r"^corner (\S+)$", text, "corner")
    if stated != corner:
        raise ValueError(f"a report of the {stated} corner, not the {corner}")
    tag = CORNERS[corner]
    libraries = [os.path.basename(path) for path in re.findall(r"^library (\S+)$", text, re.M)]
    for library in libraries:
        if not re.search(rf"_(?:{'|'.join(THRESHOLDS)})VT_{tag}_nldm_", library):
            raise ValueError(f"library {library} is not of the {tag} corner")
    for threshold in THRESHOLDS:
        if not any(f"_{threshold}VT_{tag}_" in library for library in libraries):
            raise ValueError(f"no {threshold}VT library of the {tag} corner")
    if len(re.findall(r"^memory library \S+$", text, re.M)) != MEMORIES:
        raise ValueError("the memories' views are not all read")
    single(r"^parasitics (\S+)$", text, "parasitics")

    rows = {}
    for label in ROWS:
        fields = single(rf"^{label}[ \t]+(.*)$", text, f"{label} row").split()
        if len(fields) < 4:
            raise ValueError(f"unparsed {label} row")
        rows[label] = [number(field, f"{label} figure") for field in fields[:4]]
        if not close(sum(rows[label][:3]), rows[label][3]):
            raise ValueError(f"the {label} row does not add up")
    for column in range(4):
        if not close(sum(rows[label][column] for label in ROWS[:-1]), rows["Total"][column]):
            raise ValueError("the groups do not add up to the total")
    if rows["Macro"][3] <= 0:
        raise ValueError("no memory power")

    pins, annotated = (int(value) for value in single(r"^pins (\d+) annotated (\d+)$", text, "pin count"))
    if pins == 0 or annotated > pins:
        raise ValueError(f"pin count {annotated} of {pins}")
    start, end = (number(value, "window") for value in single(r"^window (\S+) (\S+)$", text, "window"))
    if end <= start:
        raise ValueError(f"window {start:.0f} to {end:.0f} ns")

    groups = {group: rows[label] for group, label in GROUPS}
    standard = sum(groups[group][3] for group in ("clock", "sequential", "combinational"))
    return {"groups": groups, "standard": standard, "whole": rows["Total"][3], "pins": pins,
            "annotated": annotated, "share": annotated / pins, "window": (start, end)}


def read_clocks(text):
    """Return the window and {memory pin: figures} of a run's memory clock activity, or raise ValueError."""
    window = None
    pins = {}
    for line in text.splitlines():
        if not line.strip():
            continue
        found = re.match(r"^window (\d+) (\d+)$", line)
        if found and window is None:
            window = tuple(int(value) for value in found.groups())
            continue
        found = CLOCK_LINE.match(line)
        if not found:
            raise ValueError(f"unparsed line '{line}'")
        pin, clock, toggles, enable, high, unknown = found.groups()
        if pin in pins:
            raise ValueError(f"the pin {pin} is given twice")
        pins[pin] = {"clock": clock, "toggles": int(toggles), "enable": enable, "high": int(high),
                     "unknown": int(unknown)}
    if window is None:
        raise ValueError("no window")
    if len(pins) != MEMORY_CLOCKS:
        raise ValueError(f"{len(pins)} memory clock pins, not {MEMORY_CLOCKS}")
    return {"window": window, "pins": pins}


def clock_table(run, clocks):
    """Clocked cycles of each memory clock pin in a run, and the cycles with its enable high."""
    start, end = clocks["window"]
    period_ps = PERIOD_NS * 1000
    lines = [f"memory clocks of the {run} run, {(end - start) / PERIOD_NS:.0f} cycles in the window "
             f"{start} to {end} ns",
             f"{'pin':<46}{'clock net':<18}{'clocked':>9}{'enable high':>13}{'share':>8}"]
    clocked_total = enabled_total = 0
    for pin, activity in sorted(clocks["pins"].items()):
        clocked = (activity["toggles"] + 1) // 2
        enabled = round(activity["high"] / period_ps)
        clocked_total += clocked
        enabled_total += enabled
        unknown = round(activity["unknown"] / period_ps)
        note = f"  enable {activity['enable']} unknown for {unknown} cycles" if unknown else ""
        lines.append(f"{pin:<46}{activity['clock']:<18}{clocked:>9}{enabled:>13}"
                     f"{enabled / max(clocked, 1):>8.1%}{note}")
    lines.append(f"{'all ' + str(len(clocks['pins'])) + ' pins':<64}{clocked_total:>9}{enabled_total:>13}"
                 f"{enabled_total / max(clocked_total, 1):>8.1%}")
    lines.append("clocked: rising edges at the pin; enable high: cycles with the port's enable high, "
                 "the pin's clocked cycles behind a gate (estimate)")
    return lines


def write_report(path, run, corner, report, ratios, whole_ratios, counted, clocks):
    start, end = report["window"]
    lines = [f"power of the {run} run at the {corner} corner",
             f"standard cells {CORNERS[corner]}, memories typical (estimate)",
             f"window {start:.0f} to {end:.0f} ns",
             f"pins with activity from the simulation: {report['annotated']} of {report['pins']} "
             f"({report['share']:.2%})",
             "",
             f"{'group':<22}{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}{'total mW':>10}"]
    for group, _ in GROUPS:
        label = "memories (estimate)" if group == "memories" else group
        lines.append(f"{label:<22}" + "".join(f"{value * 1000:>{width}.4f}" for value, width
                                                in zip(report["groups"][group], (13, 14, 12, 10))))
    lines.append(f"{'standard cells':<22}{'':>39}{report['standard'] * 1000:>10.4f}")
    lines.append(f"{'whole block (estimate)':<22}{'':>39}{report['whole'] * 1000:>10.4f}")
    lines += ["", f"{'ratio':<48}{'measured':>10}{'limit':>12}"]
    for name, limit in LIMITS.items():
        lines.append(f"{name + ' over workload, standard cells':<48}{ratios[name]:>10.2%}{limit:>12.0%}")
    for name, limit in LIMITS.items():
        judged = f"{limit:>12.0%}" if counted else f"{'not judged':>12}"
        lines.append(f"{name + ' over workload, whole block (estimate)':<48}{whole_ratios[name]:>10.2%}{judged}")
    lines += [""] + clock_table(run, clocks)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def simulate_run(args, run, file_list, clock_pins, aliases):
    """Simulate one bench run twice, the second time for its window's activity; return the activity and window."""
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

    write_clocks(os.path.join(args.out, f"{run}.clocks"), activity, (start, end), clock_pins, aliases)

    pins = os.path.join(args.out, f"{run}.pins.saif")
    joined = subprocess.run([sys.executable, os.path.join(CHECKS, "pin_activity.py"), "--netlist", args.netlist,
                             "--activity", activity, "--scope", SCOPE, "--out", pins],
                            capture_output=True, text=True)
    with open(os.path.join(args.out, f"{run}.pins.log"), "w") as out:
        out.write(joined.stdout + joined.stderr)
    if joined.returncode != 0:
        raise RuntimeError(f"the {run} activity could not be put on pins: {joined.stderr.strip()}")
    return pins, (start, end)


def write_clocks(path, activity, window, clock_pins, aliases):
    """Write the toggles of each memory clock pin's net and the time its enable net is high, from a run's activity."""
    try:
        header, nets = read_activity(activity, SCOPE)
    except (OSError, ValueError, IndexError) as error:
        raise RuntimeError(f"activity {activity}: {error}") from None
    scale = re.match(r"^(\d+) ?(fs|ps|ns)$", header.get("TIMESCALE", ""))
    if not scale:
        raise RuntimeError(f"activity {activity} has no time scale that the check reads")
    picoseconds = int(scale.group(1)) * PICOSECONDS[scale.group(2)]

    def net_activity(net):
        for _ in range(8):
            if net in nets:
                fields = dict(re.findall(r"\((T0|T1|TX|TC) (\d+)\)", nets[net]))
                if len(fields) == 4:
                    return {name: int(value) for name, value in fields.items()}
                break
            net = aliases.get(net, net)
        raise RuntimeError(f"activity {activity} gives no toggles and times of the net {net}")

    lines = [f"window {window[0]:.0f} {window[1]:.0f}"]
    for memory, clock, clock_net, enable_net in clock_pins:
        toggles = net_activity(clock_net)["TC"]
        enable = net_activity(enable_net)
        lines.append(f"clock {memory}/{clock} net {clock_net} toggles {toggles} enable {enable_net} "
                     f"high {enable['T1'] * picoseconds:.0f} unknown {enable['TX'] * picoseconds:.0f}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def measure(args):
    for path, what in ((args.netlist, "netlist"), (args.db, "database"), (args.spef, "parasitics"), (args.sdc, "constraints")):
        if not path or not os.path.isfile(path):
            raise RuntimeError(f"{what} {path} is missing")
    if not args.simulate or not args.layout:
        raise RuntimeError("no simulator or layout command given")

    # memory clock pins and their enables, by the netlist's own net names
    try:
        _, cells, aliases = read_netlist(args.netlist)
    except (OSError, ValueError, IndexError, Unparsed) as error:
        raise RuntimeError(f"netlist {args.netlist}: {error}") from None
    clock_pins = memory_clock_pins(cells)
    for memory, clock, clock_net, enable_net in clock_pins:
        if not clock_net or not enable_net or " " in clock_net + enable_net:
            raise RuntimeError(f"the memory clock pin {memory}/{clock} has no single clock and enable net")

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

    # one simulation a run serves both corners
    activity = {run: simulate_run(args, run, file_list, clock_pins, aliases) for run in RUNS}

    for corner, tag in CORNERS.items():
        os.makedirs(os.path.join(args.out, corner), exist_ok=True)
        for run in RUNS:
            pins, (start, end) = activity[run]
            report = os.path.join(args.out, corner, f"{run}.power")
            environment = dict(os.environ, CORNER=corner, LIBRARY_CORNER=tag, DB=args.db, SDC=args.sdc,
                               SPEF=args.spef, ACTIVITY=pins, SCOPE=SCOPE.replace(".", "/"))
            environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                "platforms/asap7"))
            command = shlex.split(args.layout) + [os.path.join(CHECKS, "power.tcl")]
            if run_logged(command, report, environment) != 0:
                raise RuntimeError(f"the power report of the {run} run at the {corner} corner failed, see {report}")
            with open(report, "a") as out:
                out.write(f"window {start:.0f} {end:.0f}\n")


def summary(reports, ratios, whole_ratios, counted, clocks):
    lines = [f"{'corner':<9}{'run':<10}{'std cells mW':>14}{'memories mW*':>14}{'block mW*':>11}{'annotated':>11}"
             f"{'ratio':>8}{'block*':>8}{'limit':>7}"]
    for corner in CORNERS:
        for run in RUNS:
            report = reports[corner][run]
            ratio = ""
            if run in LIMITS:
                ratio = f"{ratios[corner][run]:>8.1%}{whole_ratios[corner][run]:>8.1%}{LIMITS[run]:>7.0%}"
            lines.append(f"{corner:<9}{run:<10}{report['standard'] * 1000:>14.3f}"
                         f"{report['groups']['memories'][3] * 1000:>14.3f}{report['whole'] * 1000:>11.3f}"
                         f"{report['share']:>11.2%}{ratio}")
    lines.append("* memories from their typical views at both corners, an estimate; the whole block's ratios are "
                 + ("judged" if counted else "not judged"))
    for run in RUNS:
        lines += [""] + clock_table(run, clocks[run])
    print("\n".join(lines))


def main():
    global PERIOD_NS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--db", help="final layout database")
    parser.add_argument("--spef", help="extracted parasitics, one extraction for both corners")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/func.sdc"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", default=os.environ.get("CHECK_SIMULATE", ""))
    parser.add_argument("--layout", default=os.environ.get("CHECK_LAYOUT", ""))
    parser.add_argument("--reports", action="store_true", help="only read the reports already in --out")
    parser.add_argument("--memories", choices=("reported", "counted"), default="reported",
                        help="counted: the whole block's ratios, memories included, are held to the limits too")
    parser.add_argument("--period-ns", type=float, default=PERIOD_NS, help="core clock period of the bench runs")
    parser.add_argument("--idle-unclocked", action="append", default=[], metavar="PATTERN",
                        help="memory clock pins that must see no clock edge in the idle run")
    args = parser.parse_args()
    PERIOD_NS = args.period_ns
    for option in ("netlist", "db", "spef", "sdc", "out"):
        if getattr(args, option):
            setattr(args, option, os.path.abspath(getattr(args, option)))
    # the bench reads its case files from the project's root
    os.chdir(ROOT)

    counted = args.memories == "counted"
    limit = f"limits idle {LIMITS['idle']:.0%}, quarter {LIMITS['quarter']:.0%} of the workload at each corner"
    if counted:
        limit += ", for the standard cells and for the whole block (estimate)"
    os.makedirs(args.out, exist_ok=True)
    if not args.reports:
        try:
            measure(args)
        except RuntimeError as error:
            fail(args.name, f"not run, {error}", limit)

    reports = {corner: {} for corner in CORNERS}
    for corner in CORNERS:
        for run in RUNS:
            path = os.path.join(args.out, corner, f"{run}.power")
            try:
                reports[corner][run] = read_report(open(path).read(), corner)
            except (OSError, ValueError) as error:
                fail(args.name, f"not run, {path}: {error}", limit)
        if reports[corner]["workload"]["standard"] <= 0:
            fail(args.name, f"not run, no workload power at the {corner} corner", limit)

    # memory clock activity of each run
    clocks = {}
    for run in RUNS:
        path = os.path.join(args.out, f"{run}.clocks")
        try:
            clocks[run] = read_clocks(open(path).read())
        except (OSError, ValueError) as error:
            fail(args.name, f"not run, {path}: {error}", limit)
        if any(clocks[run]["window"] != tuple(round(value) for value in reports[corner][run]["window"])
               for corner in CORNERS):
            fail(args.name, f"not run, {path}: the window is not that of the {run} power reports", limit)
        if set(clocks[run]["pins"]) != set(clocks[RUNS[0]]["pins"]):
            fail(args.name, f"not run, {path}: other memory clock pins than in the {RUNS[0]} run", limit)

    ratios = {corner: {run: reports[corner][run]["standard"] / reports[corner]["workload"]["standard"]
                       for run in LIMITS} for corner in CORNERS}
    whole_ratios = {corner: {run: reports[corner][run]["whole"] / reports[corner]["workload"]["whole"]
                             for run in LIMITS} for corner in CORNERS}
    for corner in CORNERS:
        for run in RUNS:
            write_report(os.path.join(args.out, corner, f"{run}.report"), run, corner, reports[corner][run],
                         ratios[corner], whole_ratios[corner], counted, clocks[run])
    summary(reports, ratios, whole_ratios, counted, clocks)

    for corner in CORNERS:
        for run in RUNS:
            share = reports[corner][run]["share"]
            if share < LEAST_ANNOTATED:
                fail(args.name, f"only {share:.1%} of the pins of the {run} run have activity at the {corner} corner",
                     f"at least {LEAST_ANNOTATED:.0%}")

    figure = "; ".join(f"{corner} idle {ratios[corner]['idle']:.1%}, quarter {ratios[corner]['quarter']:.1%} "
                       f"of {reports[corner]['workload']['standard'] * 1000:.2f} mW" for corner in CORNERS)
    misses = [f"{corner} {run} {ratios[corner][run]:.1%}" for corner in CORNERS for run in LIMITS
              if ratios[corner][run] > LIMITS[run]]
    if counted:
        figure += "; whole block (estimate) " + "; ".join(
            f"{corner} idle {whole_ratios[corner]['idle']:.1%}, quarter {whole_ratios[corner]['quarter']:.1%} "
            f"of {reports[corner]['workload']['whole'] * 1000:.2f} mW" for corner in CORNERS)
        misses += [f"{corner} {run} whole block {whole_ratios[corner][run]:.1%}" for corner in CORNERS
                   for run in LIMITS if whole_ratios[corner][run] > LIMITS[run]]
    if misses:
        fail(args.name, f"over the limit at {', '.join(misses)}; {figure}", limit)

    # memories whose clock must stop while the block is idle
    for pattern in args.idle_unclocked:
        pins = {pin: activity for pin, activity in clocks["idle"]["pins"].items() if fnmatch.fnmatchcase(pin, pattern)}
        if not pins:
            fail(args.name, f"no memory clock pin matches {pattern}", limit)
        clocked = [f"{pin} {(activity['toggles'] + 1) // 2}" for pin, activity in sorted(pins.items())
                   if activity["toggles"]]
        if clocked:
            fail(args.name, f"clocked in the idle run: {', '.join(clocked)} edges; {figure}",
                 f"no clock edge at {pattern} in the idle run")
        figure += f"; {len(pins)} pin{'s' if len(pins) > 1 else ''} of {pattern} unclocked in idle"
    passed(args.name, figure)

if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Capture gap check: the ring node takes a read's data clear of every change of acknowledge_value."""

import argparse
import bisect
import csv
import glob
import os
import re
import shlex
from collections import defaultdict

from result import fail, passed, run_logged

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
BENCH = "capture_gap_tb"

EVENT = re.compile(r"^GAP (\w+)((?: \S+)*)$")
FIELDS = {
    "periods": 2, "trial": 7, "reference": 2, "reset": 2, "acknowledge": 1, "change": 2, "capture": 2,
    "done": 1, "stuck": 1, "unacknowledged": 1,
}


class Trial:
    def __init__(self, number, kind, length, offset, shift, phase, start):
        self.number = number
        self.kind = kind
        self.length = length
        self.offset = offset
        self.shift = shift
        self.phase = phase
        self.start = start
        self.reset = None
        self.reset_end = None
        self.captures = []


def read_log(text):
    trials = []
    acknowledges = []
    changes = []
    periods = None
    done = None
    problems = []
    for line in text.splitlines():
        if not line.startswith("GAP"):
            continue
        match = EVENT.match(line)
        values = match.group(2).split() if match else []
        if not match or FIELDS.get(match.group(1)) != len(values):
            problems.append(f"unparsed line '{line}'")
            continue
        event = match.group(1)
        try:
            if event == "periods":
                periods = tuple(int(value) for value in values)
            elif event == "trial":
                number, length, offset, shift, phase, start = (int(value) for value in [values[0]] + values[2:])
                trials.append(Trial(number, values[1], length, offset, shift, phase, start))
            elif event == "reset":
                trials[-1].reset, trials[-1].reset_end = (int(value) for value in values)
            elif event == "acknowledge":
                acknowledges.append(int(values[0]))
            elif event == "change":
                changes.append((int(values[0]), values[1].lower()))
            elif event == "capture":
                if not trials:
                    problems.append(f"capture before the first trial at {values[0]} ps")
                    continue
                trials[-1].captures.append((int(values[0]), values[1].lower()))
            elif event == "done":
                done = int(values[0])
            elif event in ("stuck", "unacknowledged"):
                problems.append(f"trial {values[0]} {event}")
        except (ValueError, IndexError):
            problems.append(f"unparsed line '{line}'")
    return trials, acknowledges, changes, periods, done, problems


def word_at(changes, change_times, time):
    index = bisect.bisect_right(change_times, time)
    return changes[index - 1][1] if index else None


def nearest_change(change_times, time):
    index = bisect.bisect_left(change_times, time)
    gaps = [abs(change_times[position] - time) for position in (index - 1, index) if 0 <= position < len(change_times)]
    return min(gaps) if gaps else None


def cleared_in_reset(trial, changes, change_times, time, period):
    if trial.reset is None:
        return False
    end = min(time, trial.reset + (trial.length + 1) * period)
    first = bisect.bisect_left(change_times, trial.reset)
    return any(word == "00000000" for _, word in changes[first:bisect.bisect_right(change_times, end)])


def measure(trials, acknowledges, changes, ring_period, period):
    change_times = [time for time, _ in changes]
    rows = []
    for index, trial in enumerate(trials):
        end = trials[index + 1].start if index + 1 < len(trials) else None
        for time, word in trial.captures:
            # the synchronizer's first stage took the acknowledge two ring edges before the capture
            seen = bisect.bisect_left(acknowledges, time - 2 * ring_period)
            own = acknowledges[seen - 1] if seen else None
            loaded = word_at(changes, change_times, own) if own is not None else None
            later = set()
            for other in acknowledges[seen:bisect.bisect_right(acknowledges, time)]:
                later.add(word_at(changes, change_times, other))
            if own is not None and word == loaded:
                outcome = "own"
            elif word in later:
                outcome = "reloaded"
            else:
                outcome = "other"
            rows.append({
                "trial": trial.number, "kind": trial.kind, "length": trial.length, "offset": trial.offset,
                "shift": trial.shift, "phase_ps": trial.phase, "capture_ps": time,
                "acknowledge_ps": own if own is not None else "",
                "reset_ps": trial.reset if trial.reset is not None else "",
                "gap_ps": nearest_change(change_times, time),
                "reload_gap_ps": nearest_change(change_times[bisect.bisect_right(change_times, own):
                                                             bisect.bisect_left(change_times, end) if end else None],
                                                time) if own is not None else None,
                "captured": word, "loaded": loaded or "",
                "outcome": outcome,
                "across": own is not None and trial.reset is not None and own < trial.reset < time,
                "cleared": word == "00000000" and cleared_in_reset(trial, changes, change_times, time, period),
            })
    return rows


def table(trials, rows, period, spec_length):
    by_length = defaultdict(lambda: {"trials": 0, "captures": 0, "own": 0, "reloaded": 0, "other": 0, "across": 0,
                                     "short": 0, "smallest": None,
                                     "reload": None})
    for trial in trials:
        by_length[trial.length]["trials"] += 1
    for row in rows:
        entry = by_length[row["length"]]
        entry["captures"] += 1
        entry[row["outcome"]] += 1
        entry["across"] += row["across"]
        reload = row["reload_gap_ps"]
        if reload is not None and (entry["reload"] is None or reload < entry["reload"]):
            entry["reload"] = reload
        gap = row["gap_ps"]
        if gap is not None:
            entry["short"] += gap < period
            if entry["smallest"] is None or gap < entry["smallest"]:
                entry["smallest"] = gap
    lines = [f"{'reset':>6} {'trials':>7} {'captures':>8} {'across':>7} {'own':>6} {'reloaded':>8} {'other':>6} "
             f"{'smallest_gap_ps':>15} {'under_' + str(period) + '_ps':>12} {'reload_gap_ps':>13}  note"]
    for length in sorted(by_length):
        entry = by_length[length]
        smallest = "-" if entry["smallest"] is None else str(entry["smallest"])
        reload = "-" if entry["reload"] is None else str(entry["reload"])
        if length == 0:
            note = "reference, no reset"
        elif length >= spec_length:
            note = "in specification"
        else:
            note = "listed" if entry["short"] or entry["reloaded"] or entry["other"] else ""
        lines.append(f"{length if length else 'none':>6} {entry['trials']:>7} {entry['captures']:>8} "
                     f"{entry['across']:>7} {entry['own']:>6} {entry['reloaded']:>8} {entry['other']:>6} "
                     f"{smallest:>15} {entry['short']:>12} {reload:>13}  {note}".rstrip())
    return by_length, "\n".join(lines) + "\n"


def spans(lengths):
    groups = []
    for length in sorted(lengths):
        if groups and length == groups[-1][1] + 1:
            groups[-1][1] = length
        else:
            groups.append([length, length])
    return ", ".join(str(first) if first == last else f"{first} to {last}" for first, last in groups) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", nargs="+", required=True, help="RTL files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", default=os.environ.get("CHECK_SIMULATE", ""))
    parser.add_argument("--period-ps", type=int, default=833, help="core clock period of the part")
    parser.add_argument("--spec-length", type=int, default=32, help="shortest core reset, in core cycles")
    parser.add_argument("--lengths", type=int, nargs=2, default=[1, 40], metavar=("FIRST", "LAST"))
    parser.add_argument("--offsets", type=int, nargs=2, default=[-4, 4], metavar=("FIRST", "LAST"),
                        help="reset's first edge against the acknowledge, in ring cycles")
    parser.add_argument("--shifts", type=int, default=12, help="core cycles added to each offset, from 0")
    parser.add_argument("--expect-cleared", action="store_true",
                        help="pass only if the check fails on words not loaded with their acknowledge")
    args = parser.parse_args()

    limit = (f"limit a gap of one core period at {args.spec_length} cycles or more, "
             "0 words other than their acknowledge's")
    os.makedirs(args.out, exist_ok=True)
    if not args.simulate:
        fail(args.name, "not run, no simulator command given", limit)

    memories = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.v")))
    cells = [os.path.join(CHECKS, "models/ICGx1_ASAP7_75t_L.v")]
    bench = os.path.join(CHECKS, f"{BENCH}.v")
    design = [os.path.abspath(path) for path in args.design]
    missing = [path for path in design + memories + cells + [bench] if not os.path.isfile(path)]
    if missing:
        fail(args.name, f"not run, missing {' '.join(missing)}", limit)

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(design + memories + cells + [bench]) + "\n")

    # simulation
    log = os.path.join(args.out, "simulation.log")
    plusargs = [f"+core_period={args.period_ps}", f"+first_length={args.lengths[0]}", f"+last_length={args.lengths[1]}",
                f"+first_offset={args.offsets[0]}", f"+last_offset={args.offsets[1]}", f"+shifts={args.shifts}"]
    status = run_logged(shlex.split(args.simulate) + [file_list, BENCH, log] + plusargs,
                        os.path.join(args.out, "command.log"))
    text = open(log).read() if os.path.isfile(log) else ""
    trials, acknowledges, changes, periods, done, problems = read_log(text)
    if problems:
        fail(args.name, f"not run, {problems[0]}, see {log}", limit)
    if status != 0 or done is None or periods is None:
        fail(args.name, f"not run, simulator exit {status} without a summary, see {log}", limit)
    if done != len(trials) or not trials:
        fail(args.name, f"not run, {len(trials)} trials logged of {done}", limit)
    ring_period, period = periods
    if period != args.period_ps:
        fail(args.name, f"not run, the bench ran the core clock at {period} ps for {args.period_ps} ps", limit)
    for trial in trials:
        measured = None if trial.reset is None else (trial.reset_end - trial.reset) / period
        if (trial.length > 0) != (trial.reset is not None) or (measured is not None and measured != trial.length):
            fail(args.name, f"not run, trial {trial.number} asked for a reset of {trial.length} cycles and got "
                 f"{'none' if measured is None else f'{measured:g} cycles'}", limit)

    # gaps and words
    rows = measure(trials, acknowledges, changes, ring_period, period)
    if not rows:
        fail(args.name, f"not run, no capture in {len(trials)} trials", limit)
    with open(os.path.join(args.out, "captures.csv"), "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    by_length, summary = table(trials, rows, period, args.spec_length)
    table_file = os.path.join(args.out, "capture_gap.txt")
    with open(table_file, "w") as out:
        out.write(f"# written by checks/capture_gap.py from {log}\n")
        out.write(f"# ring period {ring_period} ps, core period {period} ps; gap: capture edge to the nearest "
                  "change of acknowledge_value; reload gap: to the nearest change in the same trial after the load of "
                  "the capture's own acknowledge, '-' for none\n")
        out.write(summary)
    print(summary, end="")

    # a swept length without a capture across its reset has not exercised the hazard
    swept = [length for length in by_length if length > 0]
    unexercised = [length for length in swept if not by_length[length]["across"]]
    if unexercised:
        fail(args.name, f"not run, no capture across a reset of {spans(unexercised)} cycles", limit)

    in_spec = [row for row in rows if row["length"] >= args.spec_length]
    reloaded = [row for row in in_spec if row["outcome"] == "reloaded"]
    others = [row for row in in_spec if row["outcome"] == "other"]
    short = [row for row in in_spec if row["gap_ps"] is not None and row["gap_ps"] < period]
    smallest = min((row["gap_ps"] for row in in_spec if row["gap_ps"] is not None), default=None)
    faults = []
    if others:
        first = others[0]
        cleared = sum(row["cleared"] for row in others)
        faults.append(f"{len(others)} captured words not loaded with an acknowledge ({cleared} cleared to 0 by the "
                      f"reset) at {spans({row['length'] for row in others})} cycles, first trial {first['trial']} "
                      f"({first['kind']} read, {first['length']} cycles) took {first['captured']} for "
                      f"{first['loaded']}")
    if reloaded:
        faults.append(f"{len(reloaded)} words of a read performed again at {spans({row['length'] for row in reloaded})} "
                      "cycles")
    if short:
        row = min(short, key=lambda row: row["gap_ps"])
        faults.append(f"{len(short)} gaps under {period} ps at {spans({row['length'] for row in short})} cycles, "
                      f"smallest {row['gap_ps']} ps in trial {row['trial']}")

    # below the shortest reset the findings are listed only
    below = [length for length in swept if length < args.spec_length]
    short_below = [length for length in below if by_length[length]["short"]]
    words_below = [length for length in below if by_length[length]["reloaded"] or by_length[length]["other"]]
    figure = (f"{len(rows)} captures in {len(trials)} trials, resets of {spans(swept)} cycles; listed: gaps under "
              f"{period} ps at {spans(short_below)} cycles, words other than their acknowledge's at "
              f"{spans(words_below)} cycles; table {table_file}")

    if args.expect_cleared:
        expected = "limit a fail on words cleared by the reset"
        if not faults:
            fail(args.name, f"the check passes, {figure}", expected)
        if not any(row["cleared"] for row in others):
            fail(args.name, f"the check fails without a word cleared by the reset: {'; '.join(faults)}", expected)
        passed(args.name, f"fails as it must, {'; '.join(faults)}; {figure}")
    if faults:
        fail(args.name, f"{'; '.join(faults)}; {figure}", limit)
    passed(args.name, f"smallest gap {smallest} ps at {args.spec_length} cycles or more, every word its "
           f"acknowledge's; {figure}")


if __name__ == "__main__":
    main()

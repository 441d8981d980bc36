#!/usr/bin/env python3
"""The compact part's memory rules must pass its floorplan and fail each copy with one memory moved off them."""
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LINE_BUFFER = r"buffers.buffers\[0\].memory.memory"
CONTEXT = r"switch_control.memories\[0\].memory.memory"
STATISTICS = "zone_statistics.memory.memory"

# Line buffer 0 has its pins on the east edge in both arrangements, facing context memory 0 across 7.02 um in
# paired columns and line buffer 1 across 17.55 um in split rows. These moves are whole M5 tracks that keep the
# pin edge midway between straps and leave 3.5 um before it, so that the channel alone is at fault.
NARROWING = {"paired": 3.504, "split": 14.016}

# name, memory moved, move in x and y (um), line that must appear
CASES = [
    ("sound", None, 0, 0, r"^macro rules: 0 faults"),
    ("narrow_channel", LINE_BUFFER, None, 0, r"^FAIL \S+ has under 5 um before its east pin edge"),
    ("off_grid", LINE_BUFFER, -0.5, 0, r"^FAIL \S+ has its east pin edge at [\d.]+ um, -?0\.\d+ um from midway"),
    ("off_edge", CONTEXT, 0, -2.16, r"^FAIL \S+ is flush with no core edge"),
    ("in_keepout", STATISTICS, 7.056, 0, r"^FAIL \S+ enters the keep-out"),
]


def run(command, log, environment):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment, cwd=ROOT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="database after the floorplan")
    parser.add_argument("--arrangement", required=True, choices=sorted(NARROWING))
    parser.add_argument("--layout", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    layout = shlex.split(arguments.layout)
    passed = failed = 0
    for name, macro, move_x, move_y, expected in CASES:
        database = arguments.floorplan
        if macro:
            database = os.path.join(arguments.work, name + ".odb")
            move_x = NARROWING[arguments.arrangement] if move_x is None else move_x
            status = run(layout + ["tests/layout/doctor_db.tcl"], os.path.join(arguments.work, name + "_doctor.log"),
                         dict(os.environ, DB=arguments.floorplan, DOCTORED=database, FAULT="macro_moved",
                              MACRO=macro, MOVE_X=str(move_x), MOVE_Y=str(move_y)))
            if status != 0:
                print("%-16s NOT caught, the memory could not be moved" % name)
                failed += 1
                continue
        log = os.path.join(arguments.work, name + ".log")
        status = run(layout + ["compact/check_macros.tcl"], log, dict(os.environ, DB=database))
        with open(log) as handle:
            seen = re.search(expected, handle.read(), re.M)
        if seen and status == (1 if macro else 0):
            print("%-16s %s" % (name, "caught" if macro else "passes"))
            passed += 1
        else:
            print("%-16s %s (exit %d, see %s)" % (name, "NOT caught" if macro else "does NOT pass", status, log))
            failed += 1
        if macro:
            os.remove(database)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

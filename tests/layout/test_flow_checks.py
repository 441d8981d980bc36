#!/usr/bin/env python3
"""The checks after global placement must pass the built databases and fail each doctored copy or constraint file."""
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def unmatched_constraint(source, target):
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(text + "\nset_false_path -to [get_ports no_such_port]\n")


def free_outputs(source, target):
    with open(source) as handle:
        text = handle.read()
    kept, count = re.subn(r"^set_output_delay .*\$rgb_outputs\s*$", "", text, flags=re.M)
    if count != 2:
        raise SystemExit("%s has %d output delays on $rgb_outputs, not 2" % (source, count))
    with open(target, "w") as handle:
        handle.write(kept)


# name, stage checked, change to the constraints, fault planted in the database, line that must appear
CASES = [
    ("sound_floorplan", "grid", None, None, r"^grid checks on the floorplan: 0 failures"),
    ("sound_placement", "placement", None, None, r"^flow checks after global placement: 0 failures"),
    ("unmatched_constraint", "placement", unmatched_constraint, None, r"^FAIL constraints: .*'no_such_port' not found"),
    ("unconstrained_output", "placement", free_outputs, None, r"^FAIL check_setup: .*unconstrained endpoints"),
    ("macro_overlap", "placement", None, "macro_overlap", r"^FAIL macros \S+ and \S+ overlap"),
    ("macro_turned", "placement", None, "macro_turned", r"^FAIL macro \S+ has orientation R90"),
    ("supply_pin", "placement", None, "supply_pin", r"^FAIL supply pin \S+/VDD is not connected"),
    ("floating_strap", "grid", None, "floating_strap", r"^FAIL check_power_grid VDD"),
]


def run(command, log, environment):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment, cwd=ROOT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="database after the floorplan")
    parser.add_argument("--placed", required=True, help="database after global placement")
    parser.add_argument("--layout", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    layout = shlex.split(arguments.layout)
    databases = {"grid": arguments.floorplan, "placement": arguments.placed}
    passed = failed = 0
    for name, stage, constraints, fault, expected in CASES:
        environment = dict(os.environ, CHECKS=stage, DB=databases[stage])
        if constraints:
            environment["FUNC_SDC"] = os.path.join(arguments.work, name + ".sdc")
            constraints(os.environ["FUNC_SDC"], environment["FUNC_SDC"])
        if fault:
            doctored = os.path.join(arguments.work, name + ".odb")
            status = run(layout + ["tests/layout/doctor_db.tcl"], os.path.join(arguments.work, name + "_doctor.log"),
                         dict(os.environ, DB=databases[stage], DOCTORED=doctored, FAULT=fault))
            if status != 0:
                print("%-22s NOT caught, the fault could not be planted" % name)
                failed += 1
                continue
            environment["DB"] = doctored
        log = os.path.join(arguments.work, name + ".log")
        status = run(layout + ["flow/ci_checks.tcl"], log, environment)
        with open(log) as handle:
            seen = re.search(expected, handle.read(), re.M)
        sound = fault is None and constraints is None
        if seen and status == (0 if sound else 1):
            print("%-22s %s" % (name, "passes" if sound else "caught"))
            passed += 1
        else:
            print("%-22s %s (exit %d, see %s)" % (name, "does NOT pass" if sound else "NOT caught", status, log))
            failed += 1
        if fault:
            os.remove(environment["DB"])
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

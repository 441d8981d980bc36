#!/usr/bin/env python3
"""The layout check must fail on a placed DEF whose raw input pin has been moved to the north edge."""
import os
import re
import subprocess
import sys

PIN = "s_raw_tdata[0]"


def move_pin_north(good, bad):
    with open(good) as handle:
        text = handle.read()
    die_top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))
    # the pin becomes an upright M5 shape whose top edge lies on the north edge of the die
    pattern = re.compile(r"(- %s \+ NET .*?\+ LAYER )\S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)(\s+\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+"
                         % re.escape(PIN), re.S)
    moved, count = pattern.subn(lambda m: "%sM5 ( -12 -42 ) ( 12 42 )%s%d %d" % (m.group(1), m.group(2), 20000, die_top - 42),
                                text, count=1)
    if count != 1:
        raise SystemExit("no pin %s in %s" % (PIN, good))
    with open(bad, "w") as handle:
        handle.write(moved)


def main():
    good, netlist, work = sys.argv[1], sys.argv[2], sys.argv[3]
    os.makedirs(work, exist_ok=True)
    bad = os.path.join(work, "pin_north.def")
    move_pin_north(good, bad)
    result = subprocess.run([sys.executable, "flow/check_layout.py", bad, "--netlist", netlist],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    caught = result.returncode == 1 and re.search(r"^FAIL  pin_sides .* 1 on the north edge", result.stdout, re.M)
    print("pin moved north: %s" % ("caught" if caught else "NOT caught"))
    print("%d passed, %d failed" % (1 if caught else 0, 0 if caught else 1))
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())

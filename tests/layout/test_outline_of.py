#!/usr/bin/env python3
"""The layout check's fixed outline must fail against a reference whose die is one row pitch taller."""
import os
import re
import subprocess
import sys


def taller_die(good, bad):
    with open(good) as handle:
        text = handle.read()
    grown, count = re.subn(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                           lambda m: "DIEAREA ( %s %s ) ( %s %d )" % (m.group(1), m.group(2), m.group(3), int(m.group(4)) + 270),
                           text, count=1)
    if count != 1:
        raise SystemExit("no DIEAREA in %s" % good)
    with open(bad, "w") as handle:
        handle.write(grown)


def main():
    good, netlist, work = sys.argv[1], sys.argv[2], sys.argv[3]
    os.makedirs(work, exist_ok=True)
    reference = os.path.join(work, "taller_die.def")
    taller_die(good, reference)
    result = subprocess.run([sys.executable, "flow/check_layout.py", good, "--netlist", netlist, "--outline-of", reference],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    caught = result.returncode == 1 and re.search(r"^FAIL  outline .* unlike those of", result.stdout, re.M)
    print("reference die one row taller: %s" % ("caught" if caught else "NOT caught"))
    print("%d passed, %d failed" % (1 if caught else 0, 0 if caught else 1))
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())

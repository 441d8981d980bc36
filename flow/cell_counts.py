#!/usr/bin/env python3
"""Cell counts of a netlist: all cells, logic cells (buffers and ties aside), flops, macros and the threshold mix."""
import re
import sys
from collections import Counter

MACROS = {"fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


def count(path):
    masters = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(1)] += 1
    return masters


def main():
    masters = count(sys.argv[1])
    cells = sum(n for m, n in masters.items() if m not in MACROS)
    buffers = sum(n for m, n in masters.items() if m.startswith(("BUF", "TIE", "HB")))
    flops = sum(n for m, n in masters.items() if m.startswith(("DFF", "SDF")))
    gates = sum(n for m, n in masters.items() if m.startswith("ICG"))
    macros = sum(n for m, n in masters.items() if m in MACROS)
    threshold = Counter()
    for master, n in masters.items():
        if master in MACROS:
            continue
        threshold[master.rsplit("_", 1)[-1]] += n
    print(f"cells {cells}")
    print(f"logic_cells {cells - buffers}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    print(f"macros {macros}")
    for name, label in (("L", "lvt"), ("R", "rvt"), ("SL", "slvt")):
        print(f"{label}_pct {100.0 * threshold[name] / max(cells, 1):.1f}")


if __name__ == "__main__":
    main()

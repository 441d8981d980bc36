#!/usr/bin/env python3
"""Delay and edge of the memory clock's leaf buffer and of the clock gates that may take its place, from the
kit's Liberty tables at the load of the leaf net and at the input slew that each sees, as a table for the plan."""

import argparse
import bisect
import glob
import gzip
import os
import re

CORNERS = ("SS", "TT", "FF")
BUFFER = "BUFx4_ASAP7_75t_L"
GATES = ("ICGx1_ASAP7_75t_L", "ICGx2_ASAP7_75t_L", "ICGx3_ASAP7_75t_L", "ICGx4_ASAP7_75t_L",
         "ICGx5_ASAP7_75t_L", "ICGx4DC_ASAP7_75t_L", "ICGx8DC_ASAP7_75t_L")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def library_text(pattern):
    paths = glob.glob(pattern)
    if len(paths) != 1:
        raise SystemExit(f"{len(paths)} libraries match {pattern}")
    opener = gzip.open if paths[0].endswith(".gz") else open
    with opener(paths[0], "rt") as library:
        return library.read()


def cell_text(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"no cell {cell}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise SystemExit(f"cell {cell} is not closed")


def arc_tables(cell, related_pin):
    tables = {}
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", cell):
        body = cell[timing.end():timing.end() + 20000]
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', body)
        if not related or related.group(1) != related_pin:
            continue
        for name in TABLES:
            found = re.search(name + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                              r'\s*values\s*\(([^;]+)\);', body)
            if found and name not in tables:
                slews = [float(value) for value in found.group(1).split(",")]
                loads = [float(value) for value in found.group(2).split(",")]
                values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', found.group(3))]
                tables[name] = (slews, loads, values)
    missing = [name for name in TABLES if name not in tables]
    if missing:
        raise SystemExit(f"no {', '.join(missing)} from {related_pin}")
    return tables


def pin_capacitance(cell, pin):
    found = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{[^}]*?capacitance\s*:\s*([\d.]+)", cell)
    if not found:
        raise SystemExit(f"no capacitance of pin {pin}")
    return float(found.group(1))


def lookup(table, slew, load):
    slews, loads, values = table

    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    low_slew, high_slew = bracket(slews, slew)
    low_load, high_load = bracket(loads, load)
    load_share = (load - loads[low_load]) / (loads[high_load] - loads[low_load])
    slew_share = (slew - slews[low_slew]) / (slews[high_slew] - slews[low_slew])
    low = values[low_slew][low_load] + (values[low_slew][high_load] - values[low_slew][low_load]) * load_share
    high = values[high_slew][low_load] + (values[high_slew][high_load] - values[high_slew][low_load]) * load_share
    return low + (high - low) * slew_share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--buffer-slew", nargs=3, type=float, required=True, metavar=CORNERS,
                        help="input slew of the leaf buffer at SS, TT and FF, in ps")
    parser.add_argument("--gate-slew", nargs=3, type=float, required=True, metavar=CORNERS,
                        help="input slew of a gate in the buffer's place at SS, TT and FF, in ps")
    parser.add_argument("--load", type=float, required=True, help="load of the leaf net, in fF")
    args = parser.parse_args()

    library_dir = os.path.join(args.platform, "lib/NLDM")
    rows = {}
    inputs = {}
    for corner, buffer_slew, gate_slew in zip(CORNERS, args.buffer_slew, args.gate_slew):
        buffers = library_text(f"{library_dir}/asap7sc7p5t_INVBUF_LVT_{corner}_nldm_*.lib*")
        gates = library_text(f"{library_dir}/asap7sc7p5t_SEQ_LVT_{corner}_nldm_*.lib*")
        cells = [(BUFFER, buffers, "A", buffer_slew)] + [(gate, gates, "CLK", gate_slew) for gate in GATES]
        for cell, text, pin, slew in cells:
            body = cell_text(text, cell)
            tables = arc_tables(body, pin)
            figures = [lookup(tables[name], slew, args.load) for name in TABLES]
            rows.setdefault(cell, {})[corner] = figures
            if corner == "TT":
                inputs[cell] = pin_capacitance(body, pin)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - cell")
    print("     - clock input, fF")
    for corner in CORNERS:
        print(f"     - {corner} delay rise/fall, ps")
        print(f"     - {corner} edge rise/fall, ps")
    for cell, by_corner in rows.items():
        print(f"   * - ``{cell}``")
        print(f"     - {inputs[cell]:.2f}")
        for corner in CORNERS:
            rise, fall, rise_edge, fall_edge = by_corner[corner]
            print(f"     - {rise:.0f} / {fall:.0f}")
            print(f"     - {rise_edge:.0f} / {fall_edge:.0f}")


if __name__ == "__main__":
    main()

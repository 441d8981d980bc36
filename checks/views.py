#!/usr/bin/env python3
"""Reads the hand-off views back with the tools that take them, and holds their ports to one another."""

import argparse
import os
import re
import shlex
from collections import defaultdict

from result import fail, passed, run_logged

CHECKS = os.path.dirname(os.path.abspath(__file__))
LIMIT = "every view loads, and all carry the same ports"
PARTS = ("layout", "slow", "fast", "netlist")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "bidirect": "inout"}
PORT_VIEWS = ("lef", "def", "liberty_slow", "liberty_fast")
NEAR = 0.0015


class Fault(Exception):
    pass


def view_files(design, modes):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.def", f"{design}_slow.lib", f"{design}_fast.lib",
             f"{design}.v", f"{design}_slow.spef", f"{design}_fast.spef"]
    return names + [f"{mode}.sdc" for mode in modes]


def read_gds(path, design):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Fault(f"KLayout is not there to read the GDS ({error})")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fault(f"the GDS did not load: {error}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [design]:
        raise Fault(f"the GDS has the top cells {tops}, not {design} alone")
    top = layout.cell(design)
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    box = top.dbbox()
    return labels, (box.width(), box.height())


def run_part(layout, part, views, design, work):
    listing = os.path.join(work, f"{part}.list")
    log = os.path.join(work, f"{part}.log")
    environment = dict(os.environ, VIEWS=views, DESIGN=design, PART=part, LISTING=listing)
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    status = run_logged(layout + [os.path.join(CHECKS, "read_views.tcl")], log, environment)
    lines = open(log).read().splitlines() if os.path.isfile(log) else []
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error")]
    if status != 0:
        raise Fault(f"the {part} reading stopped with exit {status}: {errors[0] if errors else 'see ' + log}")
    if not os.path.isfile(listing):
        raise Fault(f"the {part} reading wrote no listing")
    warnings = [line for line in lines if line.startswith("[WARNING")]
    complaints = [f"the {part} reading warned: {line} (see {log})" for line in errors + warnings]
    return open(listing).read().splitlines(), complaints


def edges(boxes, outline):
    """(layer, side) of each pin shape, the side being the outline edge that the shape touches."""
    width, height = outline
    found = set()
    for layer, (left, bottom, right, top) in boxes:
        sides = [side for side, touches in (("west", left <= NEAR), ("east", right >= width - NEAR),
                                            ("south", bottom <= NEAR), ("north", top >= height - NEAR)) if touches]
        found.update((layer, side) for side in sides or ["inside"])
    return found


def covered(boxes, obstructions):
    """True when the union of the obstructions covers every box."""
    import klayout.db as db
    scale = 1000
    region = db.Region()
    for left, bottom, right, top in obstructions:
        region.insert(db.Box(round(left * scale), round(bottom * scale), round(right * scale), round(top * scale)))
    wanted = db.Region()
    for left, bottom, right, top in boxes:
        wanted.insert(db.Box(round(left * scale), round(bottom * scale), round(right * scale), round(top * scale)))
    return (wanted - region).is_empty()


def layer_span(layers):
    ordered = sorted(layers, key=lambda name: (re.sub(r"\d+$", "", name), int(re.sub(r"^\D*", "", name) or 0)))
    return f"{ordered[0]} to {ordered[-1]}" if len(ordered) > 2 else " and ".join(ordered)


def differences(reference, other, view):
    faults = []
    for name in sorted(set(reference) - set(other)):
        faults.append(f"{view} lacks {name}")
    for name in sorted(set(other) - set(reference)):
        faults.append(f"{view} has {name}, which the netlist lacks")
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            faults.append(f"{view} has {name} as {other[name]}, the netlist as {reference[name]}")
    return faults


def judge(lines, complaints, labels, gds_outline, modes):
    ports = defaultdict(dict)
    supplies = defaultdict(dict)
    shapes = defaultdict(lambda: defaultdict(list))
    outlines = {"gds": gds_outline}
    obstructions = defaultdict(lambda: defaultdict(list))
    unannotated = []
    clocks = defaultdict(list)
    for line in lines:
        words = line.split()
        kind, view = words[0], words[1]
        if kind == "port":
            ports[view][words[2]] = DIRECTIONS.get(words[3], words[3])
        elif kind == "supply":
            supplies[view][words[2]] = words[3]
        elif kind == "shape":
            shapes[view][words[2]].append((words[3], tuple(float(value) for value in words[4:8])))
        elif kind == "outline":
            outlines[view] = (float(words[2]), float(words[3]))
        elif kind == "obstruction":
            obstructions[view][words[3]].append(tuple(float(value) for value in words[4:8]))
        elif kind == "unannotated":
            unannotated.append(f"{words[2]} in {view}")
        elif kind == "clock":
            clocks[view].append(words[2])
        else:
            raise Fault(f"unknown listing line '{line}'")

    reference = ports["netlist"]
    if not reference:
        raise Fault("the netlist has no ports")
    faults = []
    for view in PORT_VIEWS:
        faults += differences(reference, ports[view], view)
    expected_labels = set(reference) | set(supplies["lef"])
    faults += [f"the GDS has no label {name}" for name in sorted(expected_labels - labels)]
    faults += [f"the GDS labels {name}, which no other view has" for name in sorted(labels - expected_labels)]
    if faults:
        raise Fault(f"{len(faults)} port {'difference' if len(faults) == 1 else 'differences'}, first "
                    f"{'; '.join(faults[:3])}")
    if complaints:
        raise Fault(complaints[0])

    for view in ("lef", "gds"):
        if any(abs(a - b) > NEAR for a, b in zip(outlines.get(view, (0, 0)), outlines["def"])):
            raise Fault(f"the {view} outline {outlines.get(view)} differs from the DEF's {outlines['def']}")
    for name in sorted(reference):
        lef = edges(shapes["lef"][name], outlines["lef"])
        placed = edges(shapes["def"][name], outlines["def"])
        if lef != placed:
            raise Fault(f"pin {name} is on {sorted(lef)} in the LEF, on {sorted(placed)} in the DEF")

    if not supplies["lef"] or supplies["lef"] != supplies["def"]:
        raise Fault(f"supply pins {supplies['lef']} in the LEF, {supplies['def']} in the DEF")
    for name in supplies["lef"]:
        lef = {layer for layer, _ in shapes["lef"][name]}
        placed = {layer for layer, _ in shapes["def"][name]}
        if lef != placed:
            raise Fault(f"supply pin {name} is on {sorted(lef)} in the LEF, on {sorted(placed)} in the DEF")

    if not obstructions["def"]:
        raise Fault("the DEF holds no routing blockage of the keep-out")
    for layer, boxes in obstructions["def"].items():
        if not covered(boxes, obstructions["lef"].get(layer, [])):
            raise Fault(f"the LEF leaves the DEF's blockage on {layer} open")

    if unannotated:
        raise Fault(f"{len(unannotated)} driven nets have no parasitics, first {unannotated[0]}")
    for mode in modes:
        if not clocks[mode]:
            raise Fault(f"the {mode} constraints define no clock")
    return len(reference), sorted(supplies["lef"]), layer_span(obstructions["def"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", default=os.environ.get("CHECK_LAYOUT", ""))
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    missing = [name for name in view_files(args.design, args.modes) if not os.path.isfile(os.path.join(views, name))]
    if missing:
        fail(args.name, f"not run, {views} lacks {', '.join(missing)}", LIMIT)
    if not args.layout:
        fail(args.name, "not run, no layout command given", LIMIT)
    os.makedirs(args.out, exist_ok=True)
    try:
        labels, gds_outline = read_gds(os.path.join(views, f"{args.design}.gds"), args.design)
        lines, complaints = [], []
        for part in PARTS + tuple(args.modes):
            listing, warned = run_part(shlex.split(args.layout), part, views, args.design, os.path.abspath(args.out))
            lines += listing
            complaints += warned
        # differing ports are named before the warnings that they cause in later readings
        count, supplies, keepout = judge(lines, complaints, labels, gds_outline, args.modes)
    except Fault as fault:
        fail(args.name, str(fault), LIMIT)
    passed(args.name, f"{count} signal ports and the supplies {' '.join(supplies)} alike in the GDS, LEF, DEF, "
           f"netlist and both Liberty views; SPEF and {' and '.join(args.modes)} constraints read on the netlist; "
           f"the LEF blocks the keep-out on {keepout}")


if __name__ == "__main__":
    main()

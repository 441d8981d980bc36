#!/usr/bin/env python3
"""Reads the hand-off views back with the tools that take them, and holds their ports to one another."""

import argparse
import os
import re
import shlex
from collections import defaultdict

from result import fail, passed, run_logged

CHECKS = os.path.dirname(os.path.abspath(__file__))
LIMIT = "every view loads, all carry the same ports, and the keep-out is left to the chip"
CORNERS = ("slow", "fast")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "bidirect": "inout"}
NEAR = 0.0015
SCALE = 1000


class Fault(Exception):
    pass


def models(modes):
    return [f"{mode}_{corner}" for mode in modes for corner in CORNERS]


def view_files(design, modes):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.def"]
    names += [f"{design}_{model}.lib" for model in models(modes)]
    names += [f"{design}.v"] + [f"{design}_{corner}.spef" for corner in CORNERS]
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
    return layout, top, labels


def gds_in_keepout(layout, top, keepout, boundary):
    """Layers of the GDS, the boundary's aside, with a shape or a label inside the keep-out (in microns)."""
    import klayout.db as db
    area = db.Region()
    for box in keepout:
        area.insert(db.DBox(*box).to_itype(layout.dbu))
    area.merge()
    interior = area.sized(-1)
    found = []
    for layer in layout.layer_indexes():
        name = layout.get_info(layer).to_s()
        if name == boundary:
            continue
        shapes = db.Region()
        labels = []
        for polygon in area.each():
            shapes += db.Region(top.begin_shapes_rec_overlapping(layer, polygon.bbox()))
            labels += [text.string for text in db.Texts(top.begin_shapes_rec_overlapping(layer, polygon.bbox())).each()
                       if any(part.inside(text.position()) for part in interior.each())]
        inside = shapes & area
        if not inside.is_empty():
            box = inside.bbox().to_dtype(layout.dbu)
            found.append((name, f"{inside.count()} {'shape' if inside.count() == 1 else 'shapes'} within "
                                f"{box.left:g} {box.bottom:g} {box.right:g} {box.top:g}"))
        elif labels:
            found.append((name, f"the label {labels[0]}"))
    return found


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


# liberty text

LIBERTY_SKIP = re.compile(r'(?:\s+|/\*.*?\*/|\\\n)+', re.S)
LIBERTY_STATEMENT = re.compile(r'(?P<close>\}\s*;?)'
                               r'|(?P<head>[A-Za-z_][\w.]*)\s*(?:'
                               r'\((?P<arguments>(?:"[^"]*"|[^")])*)\)\s*(?P<open>\{|;?)'
                               r'|:\s*(?P<value>"[^"]*"|[^;"\n]*?)\s*;)')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text, source):
    """The groups of a Liberty file, with their simple attributes. Any text that is no statement is a fault."""
    root = Group("file", [])
    stack = [root]
    position = 0
    while True:
        skipped = LIBERTY_SKIP.match(text, position)
        if skipped:
            position = skipped.end()
        if position >= len(text):
            break
        match = LIBERTY_STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Fault(f"{source} line {line} is no Liberty statement: {text[position:position + 40].strip()!r}")
        position = match.end()
        if match.group("close"):
            if len(stack) == 1:
                raise Fault(f"{source} closes a group that it never opened")
            stack.pop()
        elif match.group("open") == "{":
            names = [name.strip().strip('"') for name in match.group("arguments").split(",") if name.strip()]
            group = Group(match.group("head"), names)
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("value") is not None:
            stack[-1].attributes[match.group("head")] = match.group("value").strip('"')
    if len(stack) != 1:
        raise Fault(f"{source} ends inside the group {stack[-1].kind} {' '.join(stack[-1].names)}")
    return root


def timing_types(group):
    return {timing.attributes.get("timing_type", "combinational") for timing in group.groups("timing")
            if "related_pin" in timing.attributes}


def model_pins(path, design):
    """Each pin of the design's cell with its direction and the timing types of its arcs."""
    root = parse_liberty(open(path).read(), os.path.basename(path))
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise Fault(f"{os.path.basename(path)} holds {len(libraries)} libraries, not one")
    cells = [cell for cell in libraries[0].groups("cell") if cell.names == [design]]
    if not cells:
        raise Fault(f"{os.path.basename(path)} has no cell {design}")
    cell = cells[0]
    types = {group.names[0]: group.attributes for group in libraries[0].groups("type") + cell.groups("type")
             if group.names}
    pins = {}
    for pin in cell.groups("pin"):
        for name in pin.names:
            pins[name] = (pin.attributes.get("direction"), timing_types(pin))
    for bus in cell.groups("bus"):
        direction = bus.attributes.get("direction")
        shared = timing_types(bus)
        members = bus.groups("pin")
        for pin in members:
            for name in pin.names:
                pins[name] = (pin.attributes.get("direction", direction), shared | timing_types(pin))
        if not members:
            width = types.get(bus.attributes.get("bus_type"), {})
            try:
                first, last = int(width["bit_from"]), int(width["bit_to"])
            except (KeyError, ValueError):
                raise Fault(f"{os.path.basename(path)} gives the bus {bus.names} no width")
            for bit in range(min(first, last), max(first, last) + 1):
                pins[f"{bus.names[0]}[{bit}]"] = (direction, shared)
    if not pins:
        raise Fault(f"{os.path.basename(path)} was read to no pin of {design}")
    return pins


def missing_arcs(pins, inputs, outputs):
    """Bits of the named input buses without a setup and a hold check, and of the output buses without an arc."""
    faults = []
    for ports, kind in ((inputs, "input"), (outputs, "output")):
        for port in ports:
            bits = sorted((name for name in pins if name == port or name.startswith(port + "[")),
                          key=lambda name: int(re.sub(r"\D", "", name) or 0))
            if not bits:
                faults.append(f"no pin {port}")
            for name in bits:
                found = pins[name][1]
                if kind == "input" and not (any(t.startswith("setup") for t in found)
                                            and any(t.startswith("hold") for t in found)):
                    faults.append(f"no setup and hold check on {name}")
                if kind == "output" and not found - {"min_pulse_width", "minimum_period"}:
                    faults.append(f"no arc to {name}")
    return faults


# geometry

def region(boxes):
    import klayout.db as db
    result = db.Region()
    for box in boxes:
        result.insert(db.Box(*(round(value * SCALE) for value in box)))
    return result.merged()


def microns(box):
    return " ".join(f"{value / SCALE:g}" for value in (box.left, box.bottom, box.right, box.top))


def layer_list(layers):
    """Layer names in order, with a run of three or more numbered metals written as a span."""
    def number(name):
        digits = re.search(r"\d+$", name)
        return int(digits.group()) if digits else None
    ordered = sorted(layers, key=lambda name: (number(name) is not None, re.sub(r"\d+$", "", name), number(name) or 0))
    runs = []
    for name in ordered:
        last = runs[-1][-1] if runs else None
        if (last and number(name) is not None and number(last) is not None
                and re.sub(r"\d+$", "", name) == re.sub(r"\d+$", "", last) and number(name) == number(last) + 1):
            runs[-1].append(name)
        else:
            runs.append([name])
    words = [f"{run[0]} to {run[-1]}" if len(run) > 2 else " and ".join(run) for run in runs]
    return ", ".join(words[:-1]) + " and " + words[-1] if len(words) > 1 else words[0]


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


def read_listing(lines):
    listing = {
        "ports": defaultdict(dict), "supplies": defaultdict(dict), "outlines": {}, "origin": (0.0, 0.0),
        "shapes": defaultdict(lambda: defaultdict(list)), "obstructions": defaultdict(lambda: defaultdict(list)),
        "unannotated": [], "clocks": defaultdict(list)}
    for line in lines:
        words = line.split()
        kind, view = words[0], words[1]
        if kind == "port":
            listing["ports"][view][words[2]] = DIRECTIONS.get(words[3], words[3])
        elif kind == "supply":
            listing["supplies"][view][words[2]] = words[3]
        elif kind == "shape":
            listing["shapes"][view][words[2]].append((words[3], tuple(float(value) for value in words[4:8])))
        elif kind == "outline":
            listing["outlines"][view] = (float(words[2]), float(words[3]))
        elif kind == "origin":
            listing["origin"] = (float(words[2]), float(words[3]))
        elif kind == "obstruction":
            listing["obstructions"][view][words[3]].append(tuple(float(value) for value in words[4:8]))
        elif kind == "unannotated":
            listing["unannotated"].append(f"{words[2]} in {view}")
        elif kind == "clock":
            listing["clocks"][view].append(words[2])
        else:
            raise Fault(f"unknown listing line '{line}'")
    return listing


def judge_ports(listing, complaints, labels, gds_outline, port_views):
    ports, supplies, outlines, shapes = (listing[key] for key in ("ports", "supplies", "outlines", "shapes"))
    reference = ports["netlist"]
    if not reference:
        raise Fault("the netlist has no ports")
    faults = []
    for view in port_views:
        faults += differences(reference, ports[view], view)
    expected_labels = set(reference) | set(supplies["lef"])
    faults += [f"the GDS has no label {name}" for name in sorted(expected_labels - labels)]
    faults += [f"the GDS labels {name}, which no other view has" for name in sorted(labels - expected_labels)]
    if faults:
        raise Fault(f"{len(faults)} port {'difference' if len(faults) == 1 else 'differences'}, first "
                    f"{'; '.join(faults[:3])}")
    if complaints:
        raise Fault(complaints[0])

    outlines["gds"] = gds_outline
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
    return len(reference), sorted(supplies["lef"])


def judge_keepout(listing):
    """Holds the LEF to the keep-out of the DEF's routing blockages, and gives the keep-out in DEF coordinates."""
    blocked = listing["obstructions"]["def"]
    if not blocked:
        raise Fault("the DEF holds no routing blockage of the keep-out")
    x, y = listing["origin"]
    keepout_boxes = [box for boxes in blocked.values() for box in boxes]
    keepout = region([(left - x, bottom - y, right - x, top - y) for left, bottom, right, top in keepout_boxes])
    width, height = listing["outlines"]["def"]

    # LEF abstract shapes against the keep-out, edges may touch
    shapes = [("obstruction", layer, box) for layer, boxes in listing["obstructions"]["lef"].items() for box in boxes]
    shapes += [(f"pin {name}", layer, box) for name, boxes in listing["shapes"]["lef"].items() for layer, box in boxes]
    inside = [(what, layer, box) for what, layer, box in shapes if not (region([box]) & keepout).is_empty()]
    if inside:
        what, layer, box = inside[0]
        raise Fault(f"the LEF has {len(inside)} {'shape' if len(inside) == 1 else 'shapes'} in the keep-out "
                    f"({microns(keepout.bbox())}) on {layer_list({layer for _, layer, _ in inside})}, "
                    f"first the {what} {' '.join(f'{value:g}' for value in box)} on {layer}")

    # LEF obstruction of the rest of the block, on each layer that the DEF blocks
    open_layers = []
    for layer, boxes in blocked.items():
        rest = region([(0, 0, width, height)]) - region([(left - x, bottom - y, right - x, top - y)
                                                         for left, bottom, right, top in boxes])
        gap = rest - region(listing["obstructions"]["lef"].get(layer, []))
        if not gap.is_empty():
            open_layers.append((layer, gap))
    if open_layers:
        layer, gap = open_layers[0]
        raise Fault(f"the LEF's obstructions leave the block open outside the keep-out on "
                    f"{layer_list([layer for layer, _ in open_layers])}, first {gap.area() / SCALE ** 2:g} um2 "
                    f"within {microns(gap.bbox())} on {layer}")
    return keepout_boxes, layer_list(blocked)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--functional-inputs", nargs="+", default=["s_raw_tdata"])
    parser.add_argument("--boundary-layer", default="235/0", help="GDS layer of the cell boundary")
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
        layout, top, labels = read_gds(os.path.join(views, f"{args.design}.gds"), args.design)
        lines, complaints = [], []
        for part in ("layout",) + tuple(models(args.modes)) + ("netlist",) + tuple(args.modes):
            listing, warned = run_part(shlex.split(args.layout), part, views, args.design, os.path.abspath(args.out))
            lines += listing
            complaints += warned
        listing = read_listing(lines)

        # differing ports are named before the warnings that they cause in later readings
        box = top.dbbox()
        port_views = ("lef", "def") + tuple(f"liberty_{model}" for model in models(args.modes))
        count, supplies = judge_ports(listing, complaints, labels, (box.width(), box.height()), port_views)

        keepout, blocked_layers = judge_keepout(listing)
        in_gds = gds_in_keepout(layout, top, keepout, args.boundary_layer)
        if in_gds:
            layer, what = in_gds[0]
            raise Fault(f"the GDS has shapes in the keep-out on {len(in_gds)} "
                        f"{'layer' if len(in_gds) == 1 else 'layers'} besides the boundary {args.boundary_layer}, "
                        f"first {what} on {layer}")

        unannotated = listing["unannotated"]
        if unannotated:
            raise Fault(f"{len(unannotated)} driven nets have no parasitics, first {unannotated[0]}")
        for mode in args.modes:
            if not listing["clocks"][mode]:
                raise Fault(f"the {mode} constraints define no clock")

        # arcs of each mode's models, read from the Liberty text
        for model in models(args.modes):
            pins = model_pins(os.path.join(views, f"{args.design}_{model}.lib"), args.design)
            if model.startswith("shift_"):
                faults = missing_arcs(pins, [args.scan_in], [args.scan_out])
            else:
                faults = missing_arcs(pins, args.functional_inputs, [])
            if faults:
                raise Fault(f"the {model} model lacks {len(faults)} "
                            f"{'arc' if len(faults) == 1 else 'arcs'}, first {'; '.join(faults[:3])}")
    except Fault as fault:
        fail(args.name, str(fault), LIMIT)
    passed(args.name, f"{count} signal ports and the supplies {' '.join(supplies)} alike in the GDS, LEF, DEF, "
           f"netlist and the {len(models(args.modes))} timing models, with checks on {args.scan_in} and arcs to "
           f"{args.scan_out} in the shift models and checks on {' and '.join(args.functional_inputs)} in the "
           f"others; SPEF and {' and '.join(args.modes)} constraints read on the netlist; the LEF obstructs the "
           f"block but the keep-out on {blocked_layers}, and no LEF or GDS shape lies in the keep-out")

if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Picture of a placed or routed DEF of blenheim_dpc (memories, standard cells shaded by unit, keep-out and pins),
and a table of where each unit was placed."""
import argparse
import fnmatch
import os
import re
import statistics
import struct
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# units by the top-level instance of the RTL whose name a cell carries, in the order of the data flow
UNITS = [
    ("input", "raw input and lookup", ("input_stage", "lookup"), "#2f6fc0"),
    ("tracker", "tracker", ("tracker",), "#17a3a3"),
    ("buffers", "line buffers' logic", ("buffers",), "#3e9e3e"),
    ("switch", "context switch", ("switch_control",), "#8a5ac8"),
    ("lanes", "pixel lanes 0 to 3", ("lanes",), None),
    ("output", "RGB output", ("output_stage",), "#d63a3a"),
    ("statistics", "statistics", ("zone_statistics",), "#b0b020"),
    ("ring", "ring and registers", ("ring", "registers"), "#d45bab"),
]
UNIT_OF_PREFIX = {prefix: key for key, _, prefixes, _ in UNITS for prefix in prefixes}
# one tint for each lane
LANE_TINTS = ["#fdd0a2", "#fdae6b", "#f57f20", "#c75000"]
GREY = "#b4b4b4"

MACRO_NAMES = [
    (r"^tracker\.memory", "tracker"),
    (r"^switch_control\.memories\[(\d)\]", "context {}"),
    (r"^buffers\.buffers\[(\d)\]", "line buffer {}"),
    (r"^zone_statistics\.memory", "statistics"),
]

# port groups by name, and the unit whose logic each one meets
PORT_GROUPS = [
    (r"^s_raw_", "raw input", "input"),
    (r"^m_rgb_", "RGB output", "output"),
    (r"^switch_", "switch", "switch"),
    (r"^ring_clk$|^clk$", "clocks", None),
    (r"^ring_", "ring", "ring"),
    (r"^rst_n$", "reset", None),
    (r"^scan_", "scan", None),
]

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLOCK_TREE = re.compile(r"^(clkbuf_|memory_clock_)")
# load pins that carry no unit: clocks, scan and the memories' clocks
QUIET_PINS = {"CLK", "SI", "SE", "clk", "rclk", "wclk"}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"size": (0.0, 0.0), "block": False, "outputs": set(),
                                                           "pins": {}})
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                elif pin and words[0] == "RECT" and pin not in master["pins"]:
                    x0, y0, x1, y1 = (float(v) for v in words[1:5])
                    master["pins"][pin] = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
    return masters


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, masters):
        self.masters = masters
        self.components = {}
        self.pins = {}
        self.nets = []
        self.rows = []
        self.placement_blockages = []
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    if head == "UNITS":
                        self.units = int(words[3])
                    elif head == "DIEAREA":
                        self.die = tuple(int(words[i]) for i in (2, 3, 6, 7))
                    elif head == "ROW":
                        origin_x, origin_y = int(words[3]), int(words[4])
                        self.rows.append((origin_x, origin_y, origin_x + int(words[7]) * int(words[11])))
                    elif head in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                        section = head
                elif section == "COMPONENTS" and head == "-":
                    name, master = unescape(words[1]), words[2]
                    if "(" in words:
                        at = words.index("(")
                        self.components[name] = (master, int(words[at + 1]), int(words[at + 2]), words[at + 4])
                elif section == "PINS":
                    if head == "-":
                        pin = {"direction": None, "use": None}
                        self.pins[words[1]] = pin
                        for key, word in (("direction", "DIRECTION"), ("use", "USE")):
                            if word in words:
                                pin[key] = words[words.index(word) + 1]
                    elif head == "+" and words[1] in ("PLACED", "FIXED") and "at" not in pin:
                        pin["at"] = (int(words[3]), int(words[4]))
                elif section == "BLOCKAGES" and head == "-" and words[1] == "PLACEMENT":
                    self.placement_blockages.append(tuple(int(words[i]) for i in (4, 5, 8, 9)))
                elif section == "NETS":
                    if head == "-":
                        net = {"name": unescape(words[1]), "terms": [], "clock": False}
                        self.nets.append(net)
                        connections = True
                        words = words[2:]
                    if net is None:
                        continue
                    index = 0
                    while connections and index < len(words):
                        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            net["terms"].append((unescape(words[index + 1]), words[index + 2]))
                            index += 4
                        elif words[index] == "+":
                            connections = False
                        else:
                            index += 1
                    if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                        net["clock"] = True
                    if words and words[-1] == ";":
                        net = None
        heights = sorted({r[1] for r in self.rows})
        self.core = (min(r[0] for r in self.rows), heights[0], max(r[2] for r in self.rows),
                     heights[-1] + heights[1] - heights[0])

    def size(self, name):
        master, _, _, orient = self.components[name]
        width, height = self.masters.get(master, {"size": (0.0, 0.0)})["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return round(width * self.units), round(height * self.units)

    def box(self, name):
        _, x, y, _ = self.components[name]
        width, height = self.size(name)
        return (x, y, x + width, y + height)

    def pin_position(self, name, pin):
        """Centre of a macro pin in the die, for the orientations that the floorplan allows."""
        master, x, y, orient = self.components[name]
        width, height = self.masters[master]["size"]
        px, py = self.masters[master]["pins"][pin]
        if orient in ("FN", "S"):
            px = width - px
        if orient in ("FS", "S"):
            py = height - py
        return x + px * self.units, y + py * self.units


def unit_of_name(name):
    """Unit of a cell from its name, with the lane number for the pixel lanes (lanes:2)."""
    top = re.match(r"([^.\[]*)(?:\[(\d+)\])?", name)
    unit = UNIT_OF_PREFIX.get(top.group(1))
    if unit == "lanes" and top.group(2) is not None:
        return "lanes:" + top.group(2)
    return unit


def port_group(name):
    for pattern, label, unit in PORT_GROUPS:
        if re.search(pattern, name):
            return label, unit
    return None, None


def is_macro(layout, name):
    return layout.masters.get(layout.components[name][0], {}).get("block", False)


def assign_units(layout):
    """Unit of every standard cell: its own name where it carries one, else the unit that its logic feeds
    (nearest first, by majority), else the unit that feeds it; clock tree cells stay without a unit."""
    unit = {}
    free = set()
    for name, (master, _, _, _) in layout.components.items():
        if master.startswith(PHYSICAL) or is_macro(layout, name):
            continue
        found = unit_of_name(name)
        if found:
            unit[name] = found
        elif not CLOCK_TREE.match(name):
            free.add(name)

    drivers, loads = {}, defaultdict(list)
    input_nets, output_nets = defaultdict(list), defaultdict(list)
    port_unit = {}
    for index, net in enumerate(layout.nets):
        if net["clock"] or net["name"] in ("VDD", "VSS"):
            continue
        for inst, pin in net["terms"]:
            if inst == "PIN":
                _, owner = port_group(pin)
                if owner and layout.pins[pin]["direction"] == "OUTPUT":
                    port_unit[index] = owner
                continue
            if inst not in layout.components:
                continue
            if pin in layout.masters[layout.components[inst][0]]["outputs"]:
                drivers[index] = inst
                output_nets[inst].append(index)
            elif pin not in QUIET_PINS:
                loads[index].append(inst)
                input_nets[inst].append(index)

    # backwards from registers, memories and output ports
    frontier = [(None, index) for index in port_unit]
    frontier += [(name, index) for name in unit for index in input_nets[name]]
    while frontier:
        votes = defaultdict(Counter)
        for name, index in frontier:
            driver = drivers.get(index)
            if driver in free and driver not in unit:
                votes[driver][unit[name] if name else port_unit[index]] += 1
        frontier = []
        for driver, count in votes.items():
            unit[driver] = count.most_common(1)[0][0]
            frontier += [(driver, index) for index in input_nets[driver]]

    # forwards for what feeds no register of a unit
    frontier = [name for name in unit]
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for index in output_nets[name]:
                for load in loads[index]:
                    if load in free and load not in unit:
                        votes[load][unit[name]] += 1
        frontier = []
        for load, count in votes.items():
            unit[load] = count.most_common(1)[0][0]
            frontier.append(load)
    return unit


def unit_table(layout, unit):
    """Placement of each unit: cells, area, centroid, the span of the middle 90% of its cells, and the
    distance from its cells to the pins of its memories and of its ports (median and largest)."""
    um = float(layout.units)
    centre = {}
    for name in unit:
        box = layout.box(name)
        centre[name] = ((box[0] + box[2]) / 2 / um, (box[1] + box[3]) / 2 / um)

    # cells on a net of a memory pin, and on a port's net or behind the port's buffer
    memory_reach, port_reach = defaultdict(list), defaultdict(list)
    nets_of = defaultdict(list)
    for net in layout.nets:
        if net["clock"]:
            continue
        for inst, _ in net["terms"]:
            nets_of[inst].append(net)
    for net in layout.nets:
        if net["clock"]:
            continue
        terms = net["terms"]
        for inst, pin in terms:
            if inst in layout.components and is_macro(layout, inst):
                x, y = layout.pin_position(inst, pin)
                for other, _ in terms:
                    if other in unit:
                        cx, cy = centre[other]
                        memory_reach[unit[other]].append(abs(cx - x / um) + abs(cy - y / um))
            elif inst == "PIN" and port_group(pin)[1] and "at" in layout.pins[pin]:
                x, y = (value / um for value in layout.pins[pin]["at"])
                reached = set()
                for other, _ in terms:
                    if other in unit:
                        reached.add(other)
                        if layout.components[other][0].startswith("BUF"):
                            reached.update(item for beyond in nets_of[other] for item, _ in beyond["terms"]
                                           if item in unit)
                for other in reached:
                    cx, cy = centre[other]
                    port_reach[unit[other]].append(abs(cx - x) + abs(cy - y))

    def spread(values):
        if not values:
            return "-"
        return "%.0f / %.0f" % (statistics.median(values), max(values))

    members = defaultdict(list)
    for name, key in unit.items():
        members[key].append(name)
        if ":" in key:
            members[key.split(":")[0]].append(name)
    print("%-12s %6s %7s %15s %15s %15s %12s %12s" % ("unit", "cells", "um2", "centroid", "x (5-95%)",
                                                      "y (5-95%)", "memory um", "ports um"))
    for key in sorted(members, key=lambda k: ([u[0] for u in UNITS].index(k.split(":")[0]), k)):
        names = members[key]
        xs = sorted(centre[n][0] for n in names)
        ys = sorted(centre[n][1] for n in names)
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in map(layout.box, names)) / um / um
        low, high = int(0.05 * len(names)), int(0.95 * len(names)) - 1
        parts = [part for part in members if part == key or part.startswith(key + ":")]
        reach_memory = [d for part in parts for d in memory_reach.get(part, [])]
        reach_ports = [d for part in parts for d in port_reach.get(part, [])]
        print("%-12s %6d %7.0f %15s %15s %15s %12s %12s" % (
            key, len(names), area, "(%.0f, %.0f)" % (statistics.mean(xs), statistics.mean(ys)),
            "%.0f to %.0f" % (xs[low], xs[high]), "%.0f to %.0f" % (ys[low], ys[high]),
            spread(reach_memory), spread(reach_ports)))


def macro_label(name):
    for pattern, label in MACRO_NAMES:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return name


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, pattern=0, width=1):
        """A layer drawn with a fill colour and dither pattern (0 solid, 1 hollow) and a frame colour."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, pattern, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.Box(round(x0), round(y0), round(x1), round(y1)))

    def text(self, layer, words, x, y, height, upright=False, anchor="centre"):
        """Text as polygons, `height` um tall, placed by its centre (or left or right end) in database units."""
        region = self.font.text(words, self.layout.dbu, height / self.font.dheight())
        if upright:
            region.transform(db.Trans(db.Trans.R90, 0, 0))
        box = region.bbox()
        shift_x = {"centre": x - box.center().x, "left": x - box.left, "right": x - box.right}[anchor]
        region.move(round(shift_x), round(y - box.center().y))
        self.top.shapes(layer).insert(region)

    def save(self, path, window, width_px):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern, width in self.styles:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = "%d/%d@1" % (info.layer, info.datatype)
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        box = db.DBox(*(value * self.layout.dbu for value in window))
        height_px = round(width_px * box.height() / box.width())
        view.save_image_with_options(path, width_px, height_px, 0, 3, 0, box, False)


def mark_generated(path, note):
    """Adds a PNG text chunk after the header that names the generator."""
    with open(path, "rb") as image:
        data = image.read()
    payload = b"Comment\0" + note.encode("latin-1")
    chunk = struct.pack(">I", len(payload)) + b"tEXt" + payload + struct.pack(">I", zlib.crc32(b"tEXt" + payload))
    header_end = 8 + 8 + 13 + 4
    with open(path, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])


def congested_gcells(path):
    """Boxes of the global route's congestion report, in um."""
    with open(path) as report:
        return [tuple(float(v) for v in match) for match in
                re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report.read())]


def draw(layout, unit, path, width_px, mark=None, mark_label="", congestion=None):
    drawing = Drawing()
    um = layout.units
    x0, y0, x1, y1 = layout.die

    # cells: lanes in four tints, the rest by unit, the clock tree and buffers without a unit in grey
    colour = {key: hex_colour for key, _, _, hex_colour in UNITS}
    unit_layers = {key: drawing.layer(colour[key]) for key, _, _, _ in UNITS if colour[key]}
    lane_layers = [drawing.layer(tint) for tint in LANE_TINTS]
    grey = drawing.layer(GREY)
    for name, (master, _, _, _) in layout.components.items():
        if master.startswith(PHYSICAL) or is_macro(layout, name):
            continue
        key = unit.get(name, "")
        if key.startswith("lanes:"):
            layer = lane_layers[int(key[6:])]
        else:
            layer = unit_layers.get(key, grey)
        drawing.box(layer, *layout.box(name))

    # outlines
    die_line = drawing.layer("#000000", pattern=1, width=2)
    core_line = drawing.layer("#808080", pattern=1, width=1)
    drawing.box(die_line, x0, y0, x1, y1)
    drawing.box(core_line, *layout.core)

    # memories, named by function
    memory = drawing.layer("#f4f4f4", "#202020", pattern=0, width=2)
    ink = drawing.layer("#101010")
    for name in layout.components:
        if not is_macro(layout, name):
            continue
        box = layout.box(name)
        drawing.box(memory, *box)
        narrow = box[2] - box[0] < 12 * um
        drawing.text(ink, macro_label(name), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                     3.0 if narrow else 4.2, upright=True)

    # keep-out
    keepout = drawing.layer("#c03030", "#b00000", pattern=5, width=2)
    for blockage in layout.placement_blockages:
        drawing.box(keepout, *blockage)
        middle_x, middle_y = (blockage[0] + blockage[2]) / 2, (blockage[1] + blockage[3]) / 2
        drawing.text(ink, "keep-", middle_x, middle_y + 1.8 * um, 2.4)
        drawing.text(ink, "out", middle_x, middle_y - 1.8 * um, 2.4)

    # pins as ticks outside their edge, and a name for each run of one group along the edge
    tick, thickness = 2.0 * um, 0.35 * um
    pin_colour = {"raw input": colour["input"], "RGB output": colour["output"], "switch": colour["switch"],
                  "ring": colour["ring"], "clocks": "#000000", "reset": "#505050", "scan": "#6f8f6f"}
    pin_layers = {group: drawing.layer(value) for group, value in pin_colour.items()}
    edges = defaultdict(list)
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or "at" not in pin:
            continue
        group, _ = port_group(name)
        x, y = pin["at"]
        edge = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        layer = pin_layers[group]
        if edge == "west":
            drawing.box(layer, x0 - tick, y - thickness / 2, x0, y + thickness / 2)
        elif edge == "east":
            drawing.box(layer, x1, y - thickness / 2, x1 + tick, y + thickness / 2)
        elif edge == "south":
            drawing.box(layer, x - thickness / 2, y0 - tick, x + thickness / 2, y0)
        else:
            drawing.box(layer, x - thickness / 2, y1, x + thickness / 2, y1 + tick)
        edges[edge].append((x if edge in ("south", "north") else y, group))
    label_height = 3.2
    for edge, pins in edges.items():
        runs = []
        for position, group in sorted(pins):
            if runs and runs[-1][2] == group:
                runs[-1][1] = position
            else:
                runs.append([position, position, group])
        ends = [None, None]
        for low, high, group in runs:
            middle = (low + high) / 2
            half = len(group) * label_height * 0.75 / 2 * um
            if edge == "west":
                drawing.text(ink, group, x0 - tick - 3.0 * um, middle, 3.6, upright=True)
            elif edge == "east":
                drawing.text(ink, group, x1 + tick + 3.0 * um, middle, 3.6, upright=True)
            elif edge == "south":
                # short runs close together take a second line
                line = 0 if ends[0] is None or middle - half > ends[0] + um else 1
                ends[line] = middle + half
                drawing.text(ink, group, middle, y0 - tick - (3.0 + 4.2 * line) * um, label_height)

    # marked cells, framed well beyond their own size so that a single cell shows at the picture's scale
    marked = [name for name in layout.components if mark and fnmatch.fnmatchcase(name, mark)]
    if mark and not marked:
        raise SystemExit(f"no cell matches {mark}")
    frame = drawing.layer("#ff00ff", "#c000c0", pattern=1, width=3)
    for name in marked:
        left, bottom, right, top_edge = layout.box(name)
        middle_x, middle_y = (left + right) / 2, (bottom + top_edge) / 2
        drawing.box(frame, middle_x - 2.5 * um, middle_y - 2.5 * um, middle_x + 2.5 * um, middle_y + 2.5 * um)
        print(f"marked {name} at {middle_x / um:.3f} {middle_y / um:.3f}")

    # global-route cells over capacity, drawn at least 1 um wide so that a single one shows
    overflow = drawing.layer("#000080")
    for box in congestion or []:
        middle_x, middle_y = (box[0] + box[2]) / 2 * um, (box[1] + box[3]) / 2 * um
        half = max(0.5, (box[2] - box[0]) / 2) * um
        drawing.box(overflow, middle_x - half, middle_y - half, middle_x + half, middle_y + half)

    # legend
    entries = [(unit_layers[key] if key != "lanes" else None, label) for key, label, _, _ in UNITS]
    entries += [(grey, "clock tree, scan buffers"), (memory, "memory"), (keepout, "keep-out")]
    if marked:
        entries.append((frame, mark_label or mark))
    if congestion is not None:
        entries.append((overflow, "global route over capacity"))
    columns = 3
    column_width = (x1 - x0) / columns
    row_height = 6.0 * um
    top = y0 - tick - 12.0 * um
    swatch = 3.6 * um
    for index, (layer, label) in enumerate(entries):
        left = x0 + (index % columns) * column_width
        centre = top - (index // columns + 0.5) * row_height
        if layer is None:
            for lane, lane_layer in enumerate(lane_layers):
                drawing.box(lane_layer, left + lane * swatch / 2, centre - swatch / 2,
                            left + (lane + 1) * swatch / 2, centre + swatch / 2)
            width = 2 * swatch
        else:
            drawing.box(layer, left, centre - swatch / 2, left + swatch, centre + swatch / 2)
            width = swatch
        drawing.text(ink, label, left + width + 1.5 * um, centre, 3.2, anchor="left")
    rows = (len(entries) + columns - 1) // columns
    window = (x0 - 13 * um, top - rows * row_height - 1.0 * um, x1 + 13 * um, y1 + 2.0 * um)
    drawing.save(path, window, width_px)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and memories")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1000, help="width of the image in pixels")
    parser.add_argument("--mark", help="cells to frame, by a name pattern")
    parser.add_argument("--mark-label", default="", help="legend entry of the framed cells")
    parser.add_argument("--congestion", help="congestion report of a global route, whose cells are drawn")
    arguments = parser.parse_args()

    layout = Layout(arguments.def_file, read_lef(arguments.lef))
    unit = assign_units(layout)
    unit_table(layout, unit)
    congestion = congested_gcells(arguments.congestion) if arguments.congestion else None
    if congestion is not None:
        print("%d global route cells over capacity" % len(congestion))
    draw(layout, unit, arguments.image, arguments.width, arguments.mark, arguments.mark_label, congestion)
    note = "generated by flow/layout_picture.py from %s" % os.path.basename(arguments.def_file)
    mark_generated(arguments.image, note)


if __name__ == "__main__":
    main()

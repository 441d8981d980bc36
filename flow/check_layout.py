#!/usr/bin/env python3
"""Holds a placed or routed DEF of blenheim_dpc and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from collections import defaultdict

MACROS = ("fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")
MACRO_ORIENTS = {"N", "S", "FN", "FS"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}
KEEPOUT_LAYERS = ["M%d" % n for n in range(1, 10)]


def read_config(path):
    """Exported settings of a flow configuration, with those of the configuration it includes first."""
    settings = {}
    with open(path) as config:
        for line in config:
            included = re.match(r"\s*include\s+.*?([^)\s]+\.mk)\s*$", line)
            if included:
                settings.update(read_config(os.path.normpath(os.path.join(os.path.dirname(path), included.group(1)))))
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    return sizes, outputs


def statements(text):
    return [s.strip() for s in text.split(";") if s.strip()]


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) for v in die.groups())
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        self.rows = [tuple(int(v) for v in row) for row in rows]
        self.sections = {}
        for name in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
            self.sections[name] = match.group(1) if match else ""

    def um(self, value):
        return value / self.units


def point_list(words):
    """(x y) pairs and via names of a routed statement, with '*' taken from the point before."""
    items, last, index = [], (0, 0), 0
    while index < len(words):
        if words[index] == "(":
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            extension = 3
            if words[index + 3] != ")":
                extension = 4
            last = (x, y)
            items.append(("point", last))
            index += extension + 1
        else:
            items.append(("via", words[index]))
            index += 1
    return items


def via_boxes(section):
    boxes = {}
    for statement in statements(section):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name, rest = words[1], " ".join(words[2:])
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        layers = []
        if rects:
            layers = [(layer, (int(a), int(b), int(c), int(d))) for layer, a, b, c, d in rects]
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", rest)
        if cut:
            bottom, _, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", rest).groups()
            spacing = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", rest).groups()]
            enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", rest).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", rest)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = columns * int(cut.group(1)) + (columns - 1) * spacing[0]
            height = rows * int(cut.group(2)) + (rows - 1) * spacing[1]
            for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
                layers.append((layer, (-width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey)))
        boxes[name] = layers
    return boxes


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def core_box(layout):
    core = [min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[0] + r[2] * r[4] for r in layout.rows), 0]
    site_height = min(b[1] - a[1] for a, b in zip(sorted(layout.rows, key=lambda r: r[1]),
                                                     sorted(layout.rows, key=lambda r: r[1])[1:]) if b[1] > a[1])
    core[3] = max(r[1] for r in layout.rows) + site_height
    return tuple(core)


class Checker:
    def __init__(self):
        self.passed, self.failed = 0, 0

    def report(self, name, ok, detail):
        print("%s  %-14s %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--outline-of", help="a layout whose die and core this one must keep")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    lefs = [os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lefs += [os.path.join(arguments.platform, "lef", macro + ".lef") for macro in MACROS]
    sizes, outputs = read_lef(lefs)
    layout = Def(arguments.def_file)
    check = Checker()
    um = layout.um

    # outline and utilization
    die = layout.die
    die_width, die_height = um(die[2] - die[0]), um(die[3] - die[1])
    core = core_box(layout)
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])
    netlist_area = 0.0
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)\s+\S+\s*\($", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                netlist_area += width * height
    utilization = netlist_area / core_area
    if arguments.outline_of:
        # a second part in the outline of the first: the die and core are given, so the utilization has no target
        reference = Def(arguments.outline_of)
        kept = die == reference.die and core == core_box(reference)
        check.report("outline", kept, "die %.3f x %.3f um, core %s um, %s those of %s"
                     % (die_width, die_height, " ".join("%.3f" % um(v) for v in core),
                        "equal to" if kept else "unlike", arguments.outline_of))
        print("      %-14s %.2f%% of the given core at the floorplan" % ("utilization", 100 * utilization))
    else:
        aspect = float(settings["FLOORPLAN_ASPECT"])
        check.report("outline", abs(die_width / die_height - aspect) <= 0.005 * aspect,
                     "die %.3f x %.3f um, aspect %.4f (target %.2f)" % (die_width, die_height, die_width / die_height, aspect))
        target = float(settings["FLOORPLAN_UTILIZATION"])
        check.report("utilization", abs(utilization - target) <= 0.01,
                     "%.2f%% of the core at the floorplan (target %.0f%% +-1 point)" % (100 * utilization, 100 * target))

    # components
    components = {}
    for statement in statements(layout.sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x), int(y), int(x) + round(width * layout.units), int(y) + round(height * layout.units))
            components[name] = (master, box, orient)

    keepout_size = float(settings["KEEPOUT_SIZE"]) * layout.units
    keepout = (die[2] - keepout_size, die[3] - keepout_size, die[2], die[3])
    inside = [name for name, (master, box, _) in components.items() if overlaps(box, keepout)]
    check.report("keepout_cells", not inside, "%d cells in the keep-out%s" % (len(inside), ": " + " ".join(inside[:3]) if inside else ""))
    blockages = layout.sections["BLOCKAGES"]
    covered = set()
    for layer, a, b, c, d in re.findall(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages, re.S):
        if (int(a), int(b), int(c), int(d)) == keepout:
            covered.add(layer)
    placement_blocked = any(tuple(int(v) for v in box) == keepout for box in re.findall(
        r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages, re.S))
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in covered]
    check.report("keepout_blockage", placement_blocked and not missing,
                 "placement blockage %s, routing obstructions missing on %s" % ("present" if placement_blocked else "missing",
                                                                               ", ".join(missing) or "no layer"))

    # macros: orientation, flush with the core edge or abutting a macro that is, 5 um channels at pin edges
    macros = {name: box for name, (master, box, orient) in components.items() if master in MACROS}
    orients = {name: components[name][2] for name in macros}
    wrong = [name for name, orient in orients.items() if orient not in MACRO_ORIENTS]
    check.report("macro_orient", len(macros) == 10 and not wrong,
                 "%d macros, %d with an orientation other than R0, MX, MY, R180" % (len(macros), len(wrong)))

    def abut(box, other):
        share_x = box[0] < other[2] and other[0] < box[2]
        share_y = box[1] < other[3] and other[1] < box[3]
        return (share_x and (box[1] == other[3] or box[3] == other[1])) or \
               (share_y and (box[0] == other[2] or box[2] == other[0]))

    # a memory on an edge off the 0.048 um track grid of its M4 pins stands up to one track inside it
    track = round(0.048 * layout.units)
    flush = {name for name, box in macros.items()
             if box[0] - core[0] < track or core[2] - box[2] < track or box[1] - core[1] < track or core[3] - box[3] < track}
    grown = True
    while grown:
        grown = False
        for name, box in macros.items():
            if name not in flush and any(abut(box, macros[other]) for other in flush):
                flush.add(name)
                grown = True
    loose = sorted(set(macros) - flush)
    check.report("macro_flush", not loose, "%d macros neither flush with the core edge nor abutting one that is%s"
                 % (len(loose), ": " + " ".join(loose) if loose else ""))
    channel = 5 * layout.units
    narrow = []
    for name, box in macros.items():
        # R0 and MX have the pins on the west edge, MY and R180 on the east edge
        if orients[name] in ("N", "FS"):
            region = (box[0] - channel, box[1], box[0], box[3])
        else:
            region = (box[2], box[1], box[2] + channel, box[3])
        blocked = region[0] < core[0] or region[2] > core[2] or \
            any(overlaps(region, other) for key, other in macros.items() if key != name)
        if blocked:
            narrow.append(name)
    check.report("macro_channel", not narrow, "%d macros with under 5 um before their pin edge%s"
                 % (len(narrow), ": " + " ".join(narrow) if narrow else ""))

    # pins: sides, layers, order, keep-out
    pins, supply_pins = {}, []
    for statement in statements(layout.sections["PINS"]):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        for port in re.finditer(r"\+ LAYER (\S+).*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                statement, re.S):
            layer = port.group(1)
            a, b, c, d, x, y = (int(v) for v in port.groups()[1:])
            box = (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))
            if use and use.group(1) in ("POWER", "GROUND"):
                supply_pins.append((name, layer, box))
            else:
                pins[name] = (layer, x, y, box)

    def side(box):
        if box[0] <= die[0]:
            return "west"
        if box[2] >= die[2]:
            return "east"
        if box[1] <= die[1]:
            return "south"
        if box[3] >= die[3]:
            return "north"
        return "inside"

    wanted = lambda name: "west" if name.startswith("s_raw_") else "east" if name.startswith("m_rgb_") else "south"
    misplaced = [name for name, (layer, x, y, box) in pins.items()
                 if side(box) != wanted(name) or layer != EDGE_LAYERS.get(side(box))]
    north = [name for name, (layer, x, y, box) in pins.items() if side(box) == "north"]
    check.report("pin_sides", not misplaced and not north,
                 "%d pins, %d on the north edge, %d off their edge or layer%s"
                 % (len(pins), len(north), len(misplaced), ": " + " ".join(sorted(misplaced)[:5]) if misplaced else ""))
    unordered = []
    for bus, axis in (("s_raw_tdata", 2), ("m_rgb_tdata", 2), ("s_raw_tuser", 2), ("m_rgb_tuser", 2)):
        bits = sorted((int(re.search(r"\[(\d+)\]", n).group(1)), pins[n][axis]) for n in pins if n.startswith(bus + "["))
        positions = [position for _, position in bits]
        if positions != sorted(positions) and positions != sorted(positions, reverse=True):
            unordered.append(bus)
    check.report("pin_order", not unordered, "buses out of bit order: %s" % (", ".join(unordered) or "none"))
    pins_in_keepout = [name for name, (layer, x, y, box) in pins.items() if overlaps(box, keepout)]
    pins_in_keepout += [name for name, layer, box in supply_pins if overlaps(box, keepout)]
    check.report("keepout_pins", not pins_in_keepout, "%d pin shapes in the keep-out" % len(pins_in_keepout))

    # wires: layers and keep-out
    vias = via_boxes(layout.sections["VIAS"])
    supply_wrong, supply_in_keepout, pads = set(), 0, 0
    for statement in statements(layout.sections["SPECIALNETS"]):
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            layer, width = words[0], int(words[1])
            shape = re.search(r"\+ SHAPE (\w+)", part)
            items = [w for w in words[2:] if not w.startswith("+")]
            items = [w for w in items if w not in ("SHAPE", "MASK") and not (shape and w == shape.group(1))]
            points = point_list([w for w in items if not re.fullmatch(r"\d+", w) or True])
            coordinates = [value for kind, value in points if kind == "point"]
            via_names = [value for kind, value in points if kind == "via"]
            if len(coordinates) >= 2 and not via_names:
                # special wires end at their end points and are as wide as given across them
                (x1, y1), (x2, y2) = coordinates[0], coordinates[-1]
                half = width // 2
                across_x, across_y = (half, 0) if x1 == x2 else (0, half)
                box = (min(x1, x2) - across_x, min(y1, y2) - across_y, max(x1, x2) + across_x, max(y1, y2) + across_y)
                if shape and shape.group(1) == "DRCFILL":
                    pads += 1
                elif layer not in SUPPLY_LAYERS:
                    supply_wrong.add(layer)
                if overlaps(box, keepout):
                    supply_in_keepout += 1
            for name in via_names:
                x, y = coordinates[-1] if coordinates else (0, 0)
                for _, (a, b, c, d) in vias.get(name, [(None, (-50, -50, 50, 50))]):
                    if overlaps((x + a, y + b, x + c, y + d), keepout):
                        supply_in_keepout += 1
    signal_wrong, signal_in_keepout = set(), 0
    for statement in statements(layout.sections["NETS"]):
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            if layer not in SIGNAL_LAYERS:
                signal_wrong.add(layer)
            coordinates = [value for kind, value in point_list([w for w in words[1:] if w not in ("TAPER", "STYLE")])
                           if kind == "point"]
            if coordinates:
                xs, ys = [c[0] for c in coordinates], [c[1] for c in coordinates]
                if overlaps((min(xs) - 50, min(ys) - 50, max(xs) + 50, max(ys) + 50), keepout):
                    signal_in_keepout += 1
    check.report("keepout_wires", supply_in_keepout == 0 and signal_in_keepout == 0,
                 "%d supply and %d signal shapes in the keep-out" % (supply_in_keepout, signal_in_keepout))
    top = settings.get("MAX_ROUTING_LAYER")
    supply_pin_layers = sorted({layer for _, layer, _ in supply_pins})
    check.report("routing_layers", top == "M7" and not signal_wrong and not supply_wrong and supply_pin_layers == ["M9"],
                 "signals up to %s%s, supply wires on %s, supply pins on %s, %d via-stack pads"
                 % (top, " with wires on " + ", ".join(sorted(signal_wrong)) if signal_wrong else "",
                    "layers outside M1, M2, M8, M9: " + ", ".join(sorted(supply_wrong)) if supply_wrong else "M1, M2, M8, M9 only",
                    ", ".join(supply_pin_layers) or "no layer", pads))

    # scan chains
    net_of, members, port_nets = {}, defaultdict(list), {}
    for statement in statements(layout.sections["NETS"]):
        head = statement.split("+")[0]
        words = head.split()
        if len(words) < 2:
            continue
        net = words[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if inst == "PIN":
                port_nets[pin] = net
            else:
                net_of[(inst, pin)] = net
            members[net].append((inst, pin))

    def driver(net):
        for inst, pin in members[net]:
            if inst == "PIN":
                continue
            if pin in outputs.get(components.get(inst, ("",))[0], ()):
                return inst
        return None

    def clock_root(inst, depth=0):
        net = net_of.get((inst, "CLK"))
        while net and depth < 64:
            ports = [pin for kind, pin in members[net] if kind == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            master = components[source][0]
            net = net_of.get((source, "CLK")) if master.startswith("ICG") else net_of.get((source, "A"))
            depth += 1
        return None

    def follow(net, depth=0):
        """the next scan input on a chain net, through buffers and inverters that repair may have added"""
        for inst, pin in members[net]:
            if pin == "SI":
                return inst
        for inst, pin in members[net]:
            master = components.get(inst, ("",))[0]
            if pin == "A" and re.match(r"(BUF|INV|HB)", master) and depth < 8:
                found = follow(net_of.get((inst, "Y"), ""), depth + 1)
                if found:
                    return found
        return None

    def reaches_port(net, port, depth=0):
        if any(kind == "PIN" and pin == port for kind, pin in members[net]):
            return True
        for inst, pin in members[net]:
            master = components.get(inst, ("",))[0]
            if pin == "A" and re.match(r"(BUF|INV|HB)", master) and depth < 8:
                if reaches_port(net_of.get((inst, "Y"), ""), port, depth + 1):
                    return True
        return False

    chain_count = int(settings.get("SCAN_CHAINS", 16))
    lengths, problems, domains = [], [], []
    for chain in range(chain_count):
        start = port_nets.get("scan_in[%d]" % chain)
        flops, seen = [], set()
        inst = follow(start) if start else None
        while inst and inst not in seen:
            seen.add(inst)
            flops.append(inst)
            net = net_of.get((inst, "QN"), "")
            if reaches_port(net, "scan_out[%d]" % chain):
                break
            inst = follow(net)
        else:
            problems.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        lengths.append(len(flops))
        roots = {clock_root(flop) for flop in flops}
        domains.append(roots)
        if flops:
            last = flops[-1]
            sources = set()
            frontier, depth = [net_of.get((last, "D"))], 0
            while frontier and depth < 3:
                nets, frontier = frontier, []
                for net in nets:
                    source = driver(net) if net else None
                    if source is None:
                        continue
                    if components[source][0].startswith(("SDF", "DFF")):
                        sources.add(clock_root(source))
                    else:
                        frontier += [net_of.get((source, pin)) for kind, pin in
                                     [(i, p) for i, p in net_of if i == source] if pin not in outputs.get(components[source][0], ())]
                depth += 1
            if sources - roots - {None}:
                problems.append("chain %d ends on a flop that takes %s" % (chain, ", ".join(sorted(sources - roots - {None}))))
    core_lengths = lengths[:-1]
    spread = (max(core_lengths) - min(core_lengths)) / (sum(core_lengths) / len(core_lengths)) if core_lengths and min(core_lengths) else 1.0
    wrong_domain = [str(chain) for chain, roots in enumerate(domains)
                    if roots != ({"ring_clk"} if chain == chain_count - 1 else {"clk"})]
    # spare flops for metal-only changes are on no chain
    flop_count = sum(1 for name, (master, _, _) in components.items()
                     if master.startswith(("SDF", "DFF")) and not name.startswith("spare_"))
    check.report("scan_chains", not problems and not wrong_domain and sum(lengths) == flop_count,
                 "%d chains holding %d of %d flops%s%s" % (chain_count, sum(lengths), flop_count,
                                                            "; " + "; ".join(problems) if problems else "",
                                                            "; chains on the wrong clock: " + " ".join(wrong_domain) if wrong_domain else ""))
    check.report("scan_balance", spread <= 0.10,
                 "core chains of %d to %d flops, spread %.1f%% of the mean (ring chain %d)"
                 % (min(core_lengths), max(core_lengths), 100 * spread, lengths[-1]))

    print("%d passed, %d failed" % (check.passed, check.failed))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())

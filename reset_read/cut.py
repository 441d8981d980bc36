#!/usr/bin/env python3
"""Cut the wiring of each net at the pins that leave it: the shapes that land on a leaving pin go, then every
shape that is left hanging by that, on M1 to M3 and their vias only. The rest of the net's wiring is kept as it
was. The net must still join all of its remaining pins afterwards."""

import argparse
import re
import sys

CUT_LAYERS = {"M1", "M2", "M3"}
CUT_VIAS = {"M1": "M2", "M2": "M3"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_lefs(paths):
    macros = {}
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                rects = []
                layer = None
                for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", pin.group(2)):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        rects.append((layer, *map(float, token.group(2).split())))
                pins[pin.group(1)] = rects
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            layers = [layer for layer in re.findall(r"LAYER\s+(\S+)\s*;", match.group(2))
                      if not re.fullmatch(r"V\d+", layer)]
            vias[match.group(1)] = layers
    return macros, vias


def unescape(name):
    return name.replace("\\", "")


def pin_rects(component, pin, macros, units):
    master, x, y, orient = component
    width, height, pins = macros[master]
    rects = []
    for layer, x1, y1, x2, y2 in pins[pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        else:
            raise SystemExit(f"orientation {orient} is not handled")
        rects.append((layer, x + round(box[0] * units), y + round(box[1] * units),
                      x + round(box[2] * units), y + round(box[3] * units)))
    return rects


class Element:
    """One routing statement of a net: a wire, a via or a patch, with the layer and point of each end."""

    def __init__(self, text, vias):
        self.text = text
        tokens = text.split()
        self.layer = tokens[0]
        points = []
        last = None
        for match in POINT.finditer(text):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            last = (x, y)
            points.append(last)
        rest = POINT.sub(" ", text).split()[1:]
        self.kind = "wire"
        self.via_top = None
        if "RECT" in rest:
            self.kind = "patch"
        elif rest:
            name = rest[-1]
            if name not in vias:
                raise ValueError(f"unknown via {name} in '{text}'")
            layers = vias[name]
            self.via_top = layers[-1]
            self.kind = "via" if len(points) == 1 else "wire_via"
            if layers[0] != self.layer:
                raise ValueError(f"via {name} does not start on {self.layer}")
        if not points or (self.kind in ("wire", "wire_via") and len(points) != 2) or \
                (self.kind in ("via", "patch") and len(points) != 1):
            raise ValueError(f"unparsed routing statement '{text}'")
        self.points = points
        if self.kind == "wire_via":
            raise ValueError(f"a wire that ends in a via is not handled: '{text}'")

    def ends(self):
        if self.kind == "wire":
            return [(self.layer, *self.points[0]), (self.layer, *self.points[1])]
        if self.kind == "via":
            return [(self.layer, *self.points[0]), (self.via_top, *self.points[0])]
        return [(self.layer, *self.points[0])]

    def covers(self, layer, x, y):
        """A wire's centre line holds the point."""
        if self.kind != "wire" or layer != self.layer:
            return False
        (x1, y1), (x2, y2) = self.points
        return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)

    def in_cut_layers(self):
        if self.kind == "via":
            return CUT_VIAS.get(self.layer) == self.via_top
        return self.layer in CUT_LAYERS


def inside(rects, layer, x, y):
    return any(rect_layer == layer and x1 <= x <= x2 and y1 <= y <= y2 for rect_layer, x1, y1, x2, y2 in rects)


def touches_pin(element, rects):
    if element.kind == "wire" and element.layer == "M1":
        (x1, y1), (x2, y2) = element.points
        return any(layer == "M1" and max(x1, x2) >= rx1 and min(x1, x2) <= rx2 and max(y1, y2) >= ry1
                   and min(y1, y2) <= ry2 for layer, rx1, ry1, rx2, ry2 in rects)
    return any(inside(rects, *end) for end in element.ends())


def anchored(element, end, elements, pins):
    if any(inside(rects, *end) for rects in pins.values()):
        return True
    for other in elements:
        if other is element:
            continue
        if end in other.ends() or other.covers(*end):
            return True
    return False


def groups(elements, pins):
    """Connected groups of the wiring, as sets of the pins that each group reaches."""
    parent = list(range(len(elements)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first, element in enumerate(elements):
        for second in range(first + 1, len(elements)):
            other = elements[second]
            if any(end in other.ends() or other.covers(*end) for end in element.ends()) or \
                    any(element.covers(*end) for end in other.ends()):
                parent[find(first)] = find(second)
    reached = {}
    for name, rects in pins.items():
        roots = {find(index) for index, element in enumerate(elements) if touches_pin(element, rects)}
        for root in roots:
            reached.setdefault(root, set()).add(name)
        if not roots:
            reached.setdefault(None, set()).add(name)
    return reached


def parse_statement(statement, vias):
    if "+ ROUTED" not in statement:
        return statement, None
    head, routing = statement.split("+ ROUTED", 1)
    routing = routing.rstrip()
    if not routing.endswith(";"):
        raise ValueError("routing does not end the statement")
    routing = routing[:-1]
    if re.search(r"^\s*\+", routing, re.M):
        raise ValueError("a property follows the routing")
    parts = [part.strip() for part in re.split(r"\bNEW\b", routing)]
    return head, [Element(part, vias) for part in parts if part]


def write_statement(head, elements):
    if not elements:
        return head.rstrip() + " ;\n"
    lines = ["+ ROUTED " + elements[0].text] + ["NEW " + element.text for element in elements[1:]]
    return head.rstrip() + "\n      " + "\n      ".join(lines) + " ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="layout with the pins moved and the old wiring still in place")
    parser.add_argument("changes", help="the edit's list of pins that leave, join or start a net")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    macros, vias = read_lefs(args.lef)
    text = open(args.edited).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+VIARULE.*?\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", text, re.M):
        vias[match.group(1)] = [match.group(2), match.group(3)]

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.M):
        components[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                               match.group(5))

    leaving = {}
    joined = {}
    for line in open(args.changes):
        fields = line.split()
        if fields and fields[0] == "leave":
            leaving.setdefault(fields[1], []).append((fields[2], fields[3]))
        elif fields and fields[0] == "join":
            joined.setdefault(fields[1], []).append((fields[2], fields[3]))

    nets = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.M | re.S)
    body = nets.group(1)
    statements = {}
    start = 0
    for found in re.finditer(r";\s*\n", body):
        statement = body[start:found.end()]
        statements[unescape(re.match(r"\s*-\s+(\S+)", statement).group(1))] = (start, found.end(), statement)
        start = found.end()

    replaced = []
    failed = False
    for net, pins_out in sorted(leaving.items()):
        if net not in statements:
            sys.exit(f"net {net} is not in {args.edited}")
        begin, end, statement = statements[net]
        head, elements = parse_statement(statement, vias)
        if elements is None:
            sys.exit(f"net {net} has no wiring to cut")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        remaining = {}
        for inst, pin in connections:
            inst = unescape(inst)
            if inst == "PIN":
                sys.exit(f"net {net} reaches a port, which this cut does not handle")
            remaining[f"{inst}/{pin}"] = pin_rects(components[inst], pin, macros, units)
        cut = {f"{inst}/{pin}": pin_rects(components[inst], pin, macros, units) for inst, pin in pins_out}

        joining = {f"{inst}/{pin}" for inst, pin in joined.get(net, [])}
        remaining = {name: rects for name, rects in remaining.items() if name not in joining}
        before = groups(elements, {**remaining, **cut})
        if None in before or len(before) != 1:
            sys.exit(f"net {net}: its wiring does not read as one tree over its pins before the cut: "
                     f"{sorted(map(sorted, before.values()))}")

        kept = [element for element in elements if not any(touches_pin(element, rects) for rects in cut.values())]
        landed = len(elements) - len(kept)
        if landed == 0:
            sys.exit(f"net {net}: no shape lands on {', '.join(cut)}")
        # a wire that meets a via above the cut layers stays, so that the via keeps its landing
        upper = [element for element in kept if not element.in_cut_layers()]
        while True:
            hanging = [element for element in kept if element.in_cut_layers()
                       and not all(anchored(element, end, kept, remaining) for end in element.ends())
                       and not any(anchored(element, end, upper, {}) for end in element.ends())]
            if not hanging:
                break
            kept = [element for element in kept if element not in hanging]

        after = groups(kept, remaining)
        if None in after or len(after) != 1:
            print(f"cut: FAIL net {net} no longer joins its pins: {sorted(map(sorted, after.values()))}")
            failed = True
        removed = [element for element in elements if element not in kept]
        layers = {}
        for element in removed:
            key = f"V{element.layer[1:]}" if element.kind == "via" else element.layer
            layers[key] = layers.get(key, 0) + 1
        summary = ", ".join(f"{count} on {key}" for key, count in sorted(layers.items()))
        print(f"cut: {net} at {', '.join(cut)}: {len(removed)} of {len(elements)} shapes removed ({summary})")
        replaced.append((begin, end, write_statement(head, kept)))

    for begin, end, statement in sorted(replaced, reverse=True):
        body = body[:begin] + statement + body[end:]
    with open(args.output, "w") as output:
        output.write(text[:nets.start(1)] + body + text[nets.end(1):])
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

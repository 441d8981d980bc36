#!/usr/bin/env python3
"""Turn the net activity of a gate-level run into activity on every cell pin.

The simulator writes the design's nets only, and the timer annotates pins, so
each pin takes the figures of the net that it is connected to.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "endmodule", "assign", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_netlist(path):
    """Return ({instance: {pin: net}}, {net: net it is joined to by an assign})."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = text[text.find(");") + 2:]
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {}
        for pin, net in PIN.findall(match.group(3)):
            if net.startswith("{"):
                # a bus pin, most significant bit first
                bits = re.findall(r"\\\S+\s|[^,{}\s]+", net)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            else:
                pins[pin] = plain(net)
        cells[plain(match.group(2))] = pins
    return cells, aliases


def parse(tokens, position):
    items = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "(":
            child, position = parse(tokens, position)
            items.append(child)
        elif token == ")":
            return items, position
        else:
            items.append(token.replace("\\", ""))
    return items, position


def find_scope(tree, path):
    for item in tree:
        if isinstance(item, list) and len(item) > 1 and item[0] == "INSTANCE" and item[1] == path[0]:
            return item if len(path) == 1 else find_scope(item[2:], path[1:])
        if isinstance(item, list) and item and item[0] == "SAIFILE":
            found = find_scope(item[1:], path)
            if found:
                return found
    return None


def read_activity(path, scope):
    tree, _ = parse(TOKEN.findall(open(path).read()), 0)
    header = {}
    for item in tree[0][1:] if tree and tree[0] and tree[0][0] == "SAIFILE" else []:
        if isinstance(item, list) and item and item[0] in ("TIMESCALE", "DURATION"):
            header[item[0]] = " ".join(item[1:])
    instance = find_scope(tree, scope.split("."))
    if instance is None:
        raise ValueError(f"{path} has no scope {scope}")
    nets = {}
    for block in instance[2:]:
        if isinstance(block, list) and block and block[0] in ("NET", "PORT"):
            for entry in block[1:]:
                nets[entry[0]] = " ".join(f"({' '.join(field)})" for field in entry[1:])
    return header, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--scope", required=True, help="the design's instance, as top.instance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells, aliases = read_netlist(args.netlist)
        header, nets = read_activity(args.activity, args.scope)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"pin_activity: {error}")
    if "DURATION" not in header or not cells or not nets:
        sys.exit(f"pin_activity: {args.activity} or {args.netlist} holds nothing to join")

    def activity(net):
        for _ in range(8):
            if net in nets:
                return nets[net]
            net = aliases.get(net, net)
        return None

    joined = 0
    missing = 0
    levels = args.scope.split(".")
    with open(args.out, "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                  f"(TIMESCALE {header.get('TIMESCALE', '1 ps')})\n(DURATION {header['DURATION']})\n")
        for level in levels:
            out.write(f"(INSTANCE {escape(level)}\n")
        out.write("(NET\n")
        for net, figures in nets.items():
            out.write(f"({escape(net)} {figures})\n")
        out.write(")\n")
        for name, pins in cells.items():
            entries = []
            for pin, net in pins.items():
                figures = activity(net)
                if figures is None:
                    missing += 1
                    continue
                entries.append(f"({pin} {figures})")
                joined += 1
            if entries:
                out.write(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        out.write(")\n" * (len(levels) + 1))
    print(f"pin_activity: {joined} pins joined, {missing} without a net in the activity file")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Share of the registers of a netlist whose clock passes a clock gate, by unit."""

import argparse
import re

from result import fail, passed

LIMIT = 0.95
LISTED = 20
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|\S")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}

UNITS = {
    "input_stage": "raw_input",
    "lookup": "defect_lookup",
    "buffers": "line_buffers",
    "lanes": "pixel_lane",
    "zone_statistics": "statistics",
    "tracker": "defect_tracker",
    "switch_control": "context_switch",
    "output_stage": "rgb_output",
    "ring": "ring_node",
    "registers": "config_registers",
    "": "top level",
}


class Unparsed(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def statements(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise Unparsed(f"text after the last statement: {' '.join(statement[:6])}")


def net_name(tokens):
    if not tokens:
        return ""
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{plain(tokens[0])}[{tokens[2]}]"
    if len(tokens) == 1:
        return plain(tokens[0])
    return " ".join(tokens)


def declared_bits(tokens):
    if tokens and tokens[0] == "[":
        close = tokens.index("]")
        high, low = int(tokens[1]), int(tokens[3])
        names = [plain(token) for token in tokens[close + 1:] if token != ","]
        return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]
    return [plain(token) for token in tokens if token != ","]


def connections(tokens, instance):
    if tokens[0] != "(" or tokens[-1] != ")":
        raise Unparsed(f"instance {instance} has no pin list")
    pins = {}
    position = 1
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise Unparsed(f"instance {instance} has a pin connected by position")
        pin = tokens[position + 1]
        depth = 1
        end = position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        pins[pin] = net_name(tokens[position + 3:end - 1])
        position = end
    return pins


def read_netlist(path):
    """Return (input ports, {instance: (master, {pin: net})}, {net: net it is assigned from})."""
    inputs = set()
    cells = {}
    aliases = {}
    modules = 0
    for statement in statements(path):
        keyword = statement[0] if statement else ""
        if keyword == "module":
            modules += 1
        elif keyword == "endmodule" or not statement:
            continue
        elif keyword in DECLARATIONS:
            if keyword == "input":
                inputs.update(declared_bits(statement[1:]))
        elif keyword == "assign":
            equals = statement.index("=")
            aliases[net_name(statement[1:equals])] = net_name(statement[equals + 1:])
        elif len(statement) > 3 and re.match(r"[A-Za-z_]", keyword):
            instance = plain(statement[1])
            cells[instance] = (keyword, connections(statement[2:], instance))
        else:
            raise Unparsed(f"statement '{' '.join(statement[:6])}'")
    if modules != 1:
        raise Unparsed(f"{modules} modules, the check reads one flat module")
    return inputs, cells, aliases


def clock_source(net, inputs, drivers, aliases):
    """Return (clock gates passed, clock port or None, last net) on the way back from a clock pin."""
    gates = 0
    seen = set()
    while net not in seen and net not in inputs:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
        elif net in drivers:
            gate, net = drivers[net]
            gates += gate
        else:
            break
    return gates, net if net in inputs else None, net


def unit_of(register):
    if "." not in register:
        return ""
    return register.split(".")[0].split("[")[0]


def group_of(register):
    return re.sub(r"\[\d+\]|\$_\w+$", "", register)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist")
    args = parser.parse_args()

    limit = f"limit {LIMIT:.0%} behind a clock gate"
    try:
        inputs, cells, aliases = read_netlist(args.netlist)
    except (OSError, ValueError, IndexError, Unparsed) as error:
        fail(args.name, f"not run, {args.netlist}: {error}", limit)

    # drivers of clock tree nets
    drivers = {}
    for instance, (master, pins) in cells.items():
        if GATE.match(master) and "GCLK" in pins and "CLK" in pins:
            drivers[pins["GCLK"]] = (1, pins["CLK"])
        elif (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (0, pins["A"])

    counts = {}
    ungated = {}
    for instance, (master, pins) in sorted(cells.items()):
        if not REGISTER.match(master):
            continue
        prefix = unit_of(instance)
        if prefix not in UNITS:
            fail(args.name, f"not run, register {instance} lies in no known unit ({prefix})", limit)
        if not pins.get("CLK"):
            fail(args.name, f"register {instance} has no clock connected", limit)
        gates, port, net = clock_source(pins["CLK"], inputs, drivers, aliases)
        if port is None:
            fail(args.name, f"register {instance}: clock net '{net}' reaches no clock port "
                            "through buffers, inverters and clock gates", limit)
        row = counts.setdefault(UNITS[prefix], [0, 0, 0])
        row[0] += gates > 0
        row[1] += gates > 1
        row[2] += 1
        if not gates:
            group = (group_of(instance), port)
            ungated[group] = ungated.get(group, 0) + 1

    total = [sum(column) for column in zip(*counts.values())] if counts else [0, 0, 0]
    gated, _, registers = total
    if not registers:
        fail(args.name, f"not run, no registers in {args.netlist}", limit)

    print(f"{'unit':<18}{'gated':>8}{'two gates':>11}{'registers':>11}{'share':>9}")
    for unit, row in [(unit, counts[unit]) for unit in UNITS.values() if unit in counts] + [("all", total)]:
        print(f"{unit:<18}{row[0]:>8}{row[1]:>11}{row[2]:>11}{row[0] / row[2]:>9.1%}")
    for (group, port), count in sorted(ungated.items())[:LISTED]:
        print(f"ungated: {group} ({count}, clock {port})")
    if len(ungated) > LISTED:
        print(f"ungated: {len(ungated) - LISTED} more groups")

    share = gated / registers
    figure = f"{share:.1%} gated ({gated} of {registers} registers)"
    if share < LIMIT:
        fail(args.name, figure, limit)
    passed(args.name, figure)


if __name__ == "__main__":
    main()

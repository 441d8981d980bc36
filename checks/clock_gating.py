#!/usr/bin/env python3
"""Share of the registers of a netlist whose clock passes a clock gate, by unit."""

import argparse
import re

from netlist import Unparsed, memory_clock_pins, read_netlist
from result import fail, passed

LIMIT = 0.95
LISTED = 20
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
OUTPUTS = ("Y", "GCLK", "Q", "QN", "H", "L", "CON", "SN")
SCAN_ENABLE = "scan_en"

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


def clock_drivers(cells):
    """Return the drivers of clock tree nets as {net: (gates, input net)} and {net: (instance, master, pins)},
    and the instance and master that drive every net."""
    drivers = {}
    sources = {}
    outputs = {}
    for instance, (master, pins) in cells.items():
        if GATE.match(master) and "GCLK" in pins and "CLK" in pins:
            drivers[pins["GCLK"]] = (1, pins["CLK"])
            sources[pins["GCLK"]] = (instance, master, pins)
        elif (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (0, pins["A"])
            sources[pins["Y"]] = (instance, master, pins)
        for pin in OUTPUTS:
            if pins.get(pin):
                outputs[pins[pin]] = (instance, master)
    return drivers, sources, outputs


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


def nearest_gate(net, aliases, sources):
    """Return (clock gate or None, last net) on the way back from a clock pin through buffers and inverters."""
    seen = set()
    while net and net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in sources:
            break
        instance, master, pins = sources[net]
        if GATE.match(master):
            return instance, net
        net = pins.get("A", "")
    return None, net


def test_enable_fault(net, inputs, aliases, sources, outputs):
    """Return why a test enable does not come from the scan enable port through buffers and inverter pairs, or None."""
    seen = set()
    inversions = 0
    while net and net not in seen:
        if net == SCAN_ENABLE and net in inputs:
            plural = "" if inversions == 1 else "s"
            return f"inverted from {SCAN_ENABLE} by {inversions} inverter{plural}" if inversions % 2 else None
        seen.add(net)
        if net in aliases:
            net = aliases[net]
        elif net in sources and (BUFFER.match(sources[net][1]) or INVERTER.match(sources[net][1])):
            inversions += 1 if INVERTER.match(sources[net][1]) else 0
            net = sources[net][2].get("A", "")
        else:
            break
    if not net:
        return "unconnected"
    if re.match(r"\d*'[bBhHdDoO]", net):
        return f"tied to {net}"
    if net in inputs:
        return f"on the port {net}"
    if net in outputs:
        return f"driven by {outputs[net][1]} {outputs[net][0]}"
    return f"on {net}, which nothing drives"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist")
    parser.add_argument("--memory-clocks", type=int, metavar="COUNT",
                        help="require exactly this many memory clock pins, each behind a gate")
    args = parser.parse_args()

    limit = f"limit {LIMIT:.0%} behind a clock gate"
    if args.memory_clocks is not None:
        limit += (f", each of {args.memory_clocks} memory clock pins behind a gate with its test enable on "
                  f"{SCAN_ENABLE}")
    try:
        inputs, cells, aliases = read_netlist(args.netlist)
    except (OSError, ValueError, IndexError, Unparsed) as error:
        fail(args.name, f"not run, {args.netlist}: {error}", limit)

    drivers, sources, outputs = clock_drivers(cells)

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

    # memory clock pins
    memory_pins = memory_clock_pins(cells)
    ungated_pins = []
    faults = []
    for memory, clock, net, _ in memory_pins:
        gate, last = nearest_gate(net, aliases, sources)
        if gate is None:
            _, port, _ = clock_source(net, inputs, drivers, aliases)
            source = f"clock {port}" if port else f"reaches {last or 'nothing'}, no clock port"
            ungated_pins.append(f"{memory}/{clock} (net {net or 'unconnected'}, {source})")
            continue
        pins = cells[gate][1]
        if clock_source(pins.get("CLK", ""), inputs, drivers, aliases)[1] is None:
            faults.append(f"gate {gate} of {memory}/{clock}: its clock reaches no clock port")
        fault = test_enable_fault(pins.get("SE", ""), inputs, aliases, sources, outputs)
        if fault:
            faults.append(f"gate {gate} of {memory}/{clock}: test enable {fault}")

    behind = len(memory_pins) - len(ungated_pins)
    judged = "" if args.memory_clocks is not None else " (not judged)"
    print(f"memory clock pins: {behind} of {len(memory_pins)} behind a gate{judged}")
    for pin in ungated_pins:
        print(f"ungated memory clock: {pin}")
    for fault in faults:
        print(f"memory clock {fault}")

    share = gated / registers
    figure = f"{share:.1%} gated ({gated} of {registers} registers), memory clock pins {behind} of {len(memory_pins)}"
    misses = []
    if args.memory_clocks is not None:
        if len(memory_pins) != args.memory_clocks:
            misses.append(f"{len(memory_pins)} memory clock pins, not {args.memory_clocks}")
        if ungated_pins:
            misses.append(f"{len(ungated_pins)} of {len(memory_pins)} memory clock pins ungated, "
                          f"first {ungated_pins[0]}")
        if faults:
            misses.append(f"{len(faults)} memory clock gate faults, first {faults[0]}")
    if share < LIMIT or misses:
        fail(args.name, "; ".join(misses + [figure]), limit)
    passed(args.name, figure)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compare the signal pins of two layouts of the block by edge and by order along each edge: every pin of the
reference on the same edge, in the same order, and no pin more or less. Positions and pitches may differ."""

import argparse
import re

from result import fail, passed

LISTED = 3


def read_pins(path):
    """Signal pins of a DEF as {name: (edge, position along the edge)} and the die's size."""
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise ValueError(f"{path} has no die area or no PINS section")
    left, bottom, right, top = (int(value) for value in die.groups())
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        at = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if not at:
            raise ValueError(f"pin {words[1]} of {path} is not placed")
        x, y = int(at.group(1)), int(at.group(2))
        distance, edge, along = min((x - left, "west", y), (right - x, "east", y),
                                    (y - bottom, "south", x), (top - y, "north", x))
        pins[words[1].replace("\\", "")] = (edge, along)
    return pins, (right - left, top - bottom)


def order(pins):
    edges = {}
    for name, (edge, along) in pins.items():
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("reference", help="DEF whose pins set the edges and order")
    parser.add_argument("layout", help="DEF to compare")
    arguments = parser.parse_args()

    try:
        reference, reference_die = read_pins(arguments.reference)
        layout, layout_die = read_pins(arguments.layout)
    except (OSError, ValueError) as error:
        fail(arguments.name, str(error), "both layouts must be readable")

    faults = []
    missing = sorted(set(reference) - set(layout))
    extra = sorted(set(layout) - set(reference))
    if missing:
        faults.append(f"{len(missing)} pins missing ({', '.join(missing[:LISTED])})")
    if extra:
        faults.append(f"{len(extra)} pins added ({', '.join(extra[:LISTED])})")
    moved = sorted(name for name in set(reference) & set(layout) if reference[name][0] != layout[name][0])
    if moved:
        faults.append(f"{len(moved)} pins on another edge ({', '.join(f'{n} {reference[n][0]} to {layout[n][0]}' for n in moved[:LISTED])})")

    shared = set(reference) & set(layout) - set(moved)
    reference_order = order({name: reference[name] for name in shared})
    layout_order = order({name: layout[name] for name in shared})
    print(f"{'edge':6} {'pins':>5} {'reference span um':>20} {'layout span um':>18}")
    for edge in ("west", "east", "south", "north"):
        names = reference_order.get(edge, [])
        if not names:
            continue
        spans = []
        for pins in (reference, layout):
            positions = [pins[name][1] / 1000.0 for name in names]
            spans.append(f"{min(positions):.2f} to {max(positions):.2f}")
        print(f"{edge:6} {len(names):5d} {spans[0]:>20} {spans[1]:>18}")
        for index, (expected, found) in enumerate(zip(names, layout_order.get(edge, []))):
            if expected != found:
                faults.append(f"{edge} edge out of order from pin {index + 1}: {found} where the reference has {expected}")
                break

    figure = (f"{len(layout)} signal pins against {len(reference)}, die {layout_die[0] / 1000:.3f} x "
              f"{layout_die[1] / 1000:.3f} um against {reference_die[0] / 1000:.3f} x {reference_die[1] / 1000:.3f} um")
    if faults:
        fail(arguments.name, f"{figure}; " + "; ".join(faults), "same pins, edges and order as the reference")
    passed(arguments.name, f"{figure}, every pin on its reference edge in the reference order")


if __name__ == "__main__":
    main()

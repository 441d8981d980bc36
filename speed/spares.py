#!/usr/bin/env python3
"""Spare cells of a layout: their table, used or free, and the free spares' share of the cells with every kind in
every cluster."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from result import fail, passed  # noqa: E402

KINDS = ("nand2", "nor2", "inv", "buf", "aoi21", "oai21", "mux", "flop", "tie")
SHARE = (0.008, 0.015)
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+?)(?:_\d+)?$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FUNCTION = re.compile(r"^([A-Z0-9]+?)x(?:p?\d+)")

# Pins by cell function, since the DEF gives no direction. The flop's clock is on clk in every state, so it is
# left out of the inputs that the tie holds.
PINS = {
    "NAND2": (("A", "B"), "Y"),
    "NOR2": (("A", "B"), "Y"),
    "INV": (("A",), "Y"),
    "BUF": (("A",), "Y"),
    "AOI21": (("A1", "A2", "B"), "Y"),
    "OAI21": (("A1", "A2", "B"), "Y"),
    "AO22": (("A1", "A2", "B1", "B2"), "Y"),
    "SDFH": (("D", "SE", "SI"), "QN"),
    "TIELO": ((), "L"),
}


def components(text):
    """Return (database units per micron, [(name, master, status, x, y)]) from a DEF."""
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError("no UNITS or COMPONENTS section")
    found = []
    for statement in section.group(2).split(";"):
        match = COMPONENT.match(statement.strip())
        if not match:
            continue
        name, master, rest = match.groups()
        placed = PLACEMENT.search(rest)
        status, x, y = (placed.group(1), int(placed.group(2)), int(placed.group(3))) if placed else ("", 0, 0)
        found.append((name.replace("\\", ""), master, status, x, y))
    if len(found) != int(section.group(1)):
        raise ValueError(f"{len(found)} components read, the section declares {section.group(1)}")
    return int(units.group(1)), found


def spare_nets(text):
    """Return {(instance, pin): net} and {net: connection count} for the nets that reach a spare cell."""
    start = re.search(r"^\s*NETS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+NETS", text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError("no NETS section")
    pins = {}
    sizes = {}
    for statement in text[start.end():end.start()].split(";"):
        if "spare_" not in statement:
            continue
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = head[1:].split(None, 1)[0].replace("\\", "")
        connections = CONNECTION.findall(head)
        sizes[name] = len(connections)
        for instance, pin in connections:
            pins[(instance.replace("\\", ""), pin)] = name
    return pins, sizes


def usage(spares, pins, sizes):
    """Return {name: (state, driven net, inputs on the tie)} and the faults found."""
    ties = {}
    for cluster, name, master, kind in spares:
        if kind == "tie":
            net = pins.get((name, PINS["TIELO"][1]))
            if net:
                ties[net] = cluster
    states = {}
    faults = []
    for cluster, name, master, kind in spares:
        if kind == "tie":
            continue
        function = FUNCTION.match(master)
        if not function or function.group(1) not in PINS:
            faults.append(f"{name} has no pin table for {master}")
            continue
        inputs, output = PINS[function.group(1)]
        driven = pins.get((name, output))
        if driven and sizes.get(driven, 0) < 2:
            driven = None
        floating = [pin for pin in inputs if (name, pin) not in pins]
        tied = [pin for pin in inputs if pins.get((name, pin)) in ties]
        if floating:
            faults.append(f"{name} has {' '.join(floating)} on no net")
        if driven:
            states[name] = ("used", driven, tied)
        elif len(tied) < len(inputs):
            faults.append(f"{name} drives no net with {' '.join(pin for pin in inputs if pin not in tied)} "
                          f"off the tie")
        else:
            states[name] = ("free", None, tied)
    return states, faults


def summary(rows, states):
    """Print the used and free spares by kind and by cluster, and each used spare's net."""
    by_kind = {}
    by_cluster = {}
    for cluster, name, master, x, y, status, kind in rows:
        if name not in states:
            continue
        used = states[name][0] == "used"
        counts = by_kind.setdefault(kind, [0, 0])
        counts[0 if used else 1] += 1
        members = by_cluster.setdefault(cluster, [[], 0])
        if used:
            members[0].append(name.split("_", 2)[2])
        else:
            members[1] += 1
    print(f"{'kind':<8}{'used':>6}{'free':>6}")
    for kind in KINDS:
        if kind in by_kind:
            print(f"{kind:<8}{by_kind[kind][0]:>6}{by_kind[kind][1]:>6}")
    print(f"{'cluster':<8}{'used':>6}{'free':>6}  used cells")
    for cluster, (used, free) in sorted(by_cluster.items()):
        if used:
            print(f"{cluster:<8}{len(used):>6}{free:>6}  {' '.join(sorted(used))}")
    wholly_free = [str(cluster) for cluster, (used, _) in sorted(by_cluster.items()) if not used]
    print(f"wholly free clusters ({len(wholly_free)}): {' '.join(wholly_free) or 'none'}")
    for cluster, name, master, x, y, status, kind in sorted(rows):
        state = states.get(name)
        if state and state[0] == "used":
            tied = f", {' '.join(state[2])} on the tie" if state[2] else ""
            print(f"{name} drives {state[1]}{tied}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--table", required=True, help="spare cell table to write")
    args = parser.parse_args()

    limit = f"limit {SHARE[0]:.1%} to {SHARE[1]:.1%} of the placed standard cells free, every kind in every cluster"
    try:
        text = open(args.def_file).read()
        units, cells = components(text)
        pins, sizes = spare_nets(text)
    except (OSError, ValueError) as error:
        fail(args.name, f"not run, {args.def_file}: {error}", limit)
    del text

    standard = [cell for cell in cells if "_ASAP7_75t_" in cell[1] and not PHYSICAL.match(cell[1]) and cell[2]]
    rows = []
    clusters = {}
    unnamed = []
    for name, master, status, x, y in cells:
        match = SPARE.match(name)
        if not match:
            if name.startswith("spare_"):
                unnamed.append(name)
            continue
        cluster, kind = int(match.group(1)), match.group(2)
        rows.append((cluster, name, master, x / units, y / units, status, kind))
        clusters.setdefault(cluster, {}).setdefault(kind, 0)
        clusters[cluster][kind] += 1
    states, misses = usage([(row[0], row[1], row[2], row[6]) for row in rows], pins, sizes)
    used = sum(1 for state in states.values() if state[0] == "used")

    # table for the hand-off views
    # The state columns are written only once a spare is used, so that a layout with every spare free keeps
    # release 1.3's table byte for byte.
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as out:
        out.write(f"{'name':<24}{'master':<24}{'x_um':>10}{'y_um':>10}{'cluster':>9}")
        out.write(f"  {'state':<6}{'drives':<32}{'tied'}\n" if used else "\n")
        for cluster, name, master, x, y, _, kind in sorted(rows):
            out.write(f"{name:<24}{master:<24}{x:>10.3f}{y:>10.3f}{cluster:>9}")
            if used:
                state, driven, tied = states.get(name, ("tie" if kind == "tie" else "?", None, []))
                out.write(f"  {state:<6}{driven or '-':<32}{' '.join(tied) if state == 'used' and tied else '-'}")
            out.write("\n")

    if not standard:
        fail(args.name, f"not run, no placed standard cells in {args.def_file}", limit)
    spares = sum(1 for row in rows if row[6] != "tie")
    free = spares - used
    share = free / len(standard)
    if used:
        summary(rows, states)
    if not SHARE[0] <= share <= SHARE[1]:
        if used:
            misses.insert(0, f"{free} free spares are {share:.2%} of {len(standard)} cells")
        else:
            misses.insert(0, f"{spares} spares are {share:.2%} of {len(standard)} cells")
    for cluster, kinds in sorted(clusters.items()):
        absent = [kind for kind in KINDS if kind not in kinds]
        unknown = sorted(set(kinds) - set(KINDS))
        if absent:
            misses.append(f"cluster {cluster} lacks {' '.join(absent)}")
        if unknown:
            misses.append(f"cluster {cluster} holds unknown kinds {' '.join(unknown)}")
    if unnamed:
        misses.append(f"{len(unnamed)} spares without cluster and kind, first {unnamed[0]}")
    unplaced = [row[1] for row in rows if not row[5]]
    if unplaced:
        misses.append(f"{len(unplaced)} spares unplaced, first {unplaced[0]}")
    if misses:
        fail(args.name, ", ".join(misses[:4]) + (f" and {len(misses) - 4} more" if len(misses) > 4 else ""), limit)
    if used:
        wholly_free = len({row[0] for row in rows} - {row[0] for row in rows if states.get(row[1], ("",))[0] == "used"})
        passed(args.name, f"{spares} spares in {len(clusters)} clusters, {used} used and {free} free in "
                          f"{wholly_free} wholly free clusters, {share:.2%} of {len(standard)} placed standard "
                          f"cells free")
    passed(args.name, f"{spares} spares in {len(clusters)} clusters, {share:.2%} of {len(standard)} placed standard cells")


if __name__ == "__main__":
    main()

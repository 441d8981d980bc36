#!/usr/bin/env python3
"""Spare cells of a layout: their table, and their share of the cells with every kind in every cluster."""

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


def components(path):
    """Return (database units per micron, [(name, master, status, x, y)]) from a DEF."""
    text = open(path).read()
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--table", required=True, help="spare cell table to write")
    args = parser.parse_args()

    limit = f"limit {SHARE[0]:.1%} to {SHARE[1]:.1%} of the placed standard cells, every kind in every cluster"
    try:
        units, cells = components(args.def_file)
    except (OSError, ValueError) as error:
        fail(args.name, f"not run, {args.def_file}: {error}", limit)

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
        rows.append((cluster, name, master, x / units, y / units, status))
        clusters.setdefault(cluster, {}).setdefault(kind, 0)
        clusters[cluster][kind] += 1

    # table for the hand-off views
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as out:
        out.write(f"{'name':<24}{'master':<24}{'x_um':>10}{'y_um':>10}{'cluster':>9}\n")
        for cluster, name, master, x, y, _ in sorted(rows):
            out.write(f"{name:<24}{master:<24}{x:>10.3f}{y:>10.3f}{cluster:>9}\n")

    if not standard:
        fail(args.name, f"not run, no placed standard cells in {args.def_file}", limit)
    spares = sum(1 for row in rows if SPARE.match(row[1]).group(2) != "tie")
    share = spares / len(standard)
    misses = []
    if not SHARE[0] <= share <= SHARE[1]:
        misses.append(f"{spares} spares are {share:.2%} of {len(standard)} cells")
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
    passed(args.name, f"{spares} spares in {len(clusters)} clusters, {share:.2%} of {len(standard)} placed standard cells")


if __name__ == "__main__":
    main()

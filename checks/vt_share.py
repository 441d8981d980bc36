#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import re

from result import fail, passed

LIMIT = 0.32
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError("no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", required=True, help="final netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    limit = f"limit {LIMIT:.0%}"
    try:
        cells = masters(args.design)
    except (OSError, ValueError) as error:
        fail(args.name, f"not run, {args.design}: {error}", limit)
    standard = [master for master in cells if "_ASAP7_75t_" in master and not PHYSICAL.match(master)]
    if not standard:
        fail(args.name, f"not run, no standard cells in {args.design}", limit)
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    share = slvt / len(standard)
    figure = f"{share:.1%} SLVT ({slvt} of {len(standard)} standard cells)"
    if share > LIMIT:
        fail(args.name, figure, limit)
    passed(args.name, figure)


if __name__ == "__main__":
    main()

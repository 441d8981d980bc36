#!/usr/bin/env python3
"""Writes the hand-off GDS: the flow's merged GDS without top-level shapes on layers that no mask uses."""

import argparse
import re
import sys

import klayout.db as db


def mask_layers(technology):
    """GDS layers that the kit's layer map gives to its LEF and DEF layers."""
    text = open(technology).read()
    layers = {(int(layer), int(datatype)) for layer, datatype in re.findall(r"'[^':]+ : (\d+)/(\d+)'", text)}
    if not layers:
        sys.exit(f"no layer map found in {technology}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("merged", help="GDS of the flow's merge")
    parser.add_argument("output")
    parser.add_argument("--design", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    args = parser.parse_args()

    known = mask_layers(args.technology)
    layout = db.Layout()
    layout.read(args.merged)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"{args.merged} has no cell {args.design}")

    # The merge reads the DEF's placement blockage onto a layer of its own numbering, which the layer map
    # lacks. It marks the keep-out and is no mask, so it is left out of the view.
    removed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if (info.layer, info.datatype) not in known and shapes.size():
            removed.append(f"{shapes.size()} on {info.layer}/{info.datatype}")
            shapes.clear()
    layout.write(args.output)
    print(f"hand-off GDS: top-level shapes removed from layers outside the layer map: {', '.join(removed) or 'none'}")


if __name__ == "__main__":
    main()

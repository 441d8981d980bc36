#!/usr/bin/env python3
"""Compare two LEF abstracts of the block: size, origin, each pin's use and shapes, and the obstructions."""

import argparse
import os
import re

from result import fail, passed

LISTED = 5


class Unparsed(Exception):
    pass


def shapes(lines, start, end_word):
    """Return the shapes up to END END_WORD (a bare END for none), and the index after it."""
    found = set()
    layer = None
    index = start
    while index < len(lines):
        words = lines[index].rstrip(";").split()
        index += 1
        if not words:
            continue
        if words[0] == "END" and words[1:] == ([end_word] if end_word else []):
            return found, index
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise Unparsed(f"line {index}: {lines[index - 1].strip()}")
            found.add((layer, tuple(round(float(value), 4) for value in words[1:])))
        elif words[0] == "POLYGON":
            found.add((layer, tuple(round(float(value), 4) for value in words[1:])))
        elif words[0] in ("PORT", "END", "CLASS"):
            continue
        else:
            raise Unparsed(f"line {index}: {lines[index - 1].strip()}")
    raise Unparsed(f"no END {end_word}")


def read_abstract(path, design):
    lines = [line.strip() for line in open(path)]
    try:
        start = lines.index(f"MACRO {design}")
    except ValueError:
        raise Unparsed(f"no MACRO {design}") from None
    abstract = {"pins": {}, "obstructions": set()}
    index = start + 1
    while index < len(lines):
        words = lines[index].rstrip(";").split()
        index += 1
        if not words:
            continue
        if words[0] == "END" and words[1:] == [design]:
            return abstract
        if words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            abstract[words[0]] = " ".join(words[1:])
        elif words[0] == "PIN":
            name = words[1]
            attributes = {}
            while index < len(lines) and lines[index].split()[:1] != ["PORT"]:
                attribute = lines[index].rstrip(";").split()
                if attribute[:1] == ["END"]:
                    break
                attributes[attribute[0]] = " ".join(attribute[1:])
                index += 1
            pin_shapes, index = shapes(lines, index, name)
            abstract["pins"][name] = (tuple(sorted(attributes.items())), pin_shapes)
        elif words[0] == "OBS":
            found, index = shapes(lines, index, None)
            abstract["obstructions"] |= found
        else:
            raise Unparsed(f"line {index}: {lines[index - 1]}")
    raise Unparsed(f"no END {design}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", default="blenheim_dpc")
    parser.add_argument("reference")
    parser.add_argument("other")
    args = parser.parse_args()

    limit = "pins and obstructions equal to the reference abstract"
    for path in (args.reference, args.other):
        if not os.path.isfile(path):
            fail(args.name, f"not run, {path} is missing", limit)
    try:
        reference = read_abstract(args.reference, args.design)
        other = read_abstract(args.other, args.design)
    except Unparsed as error:
        fail(args.name, f"not run, unparsed abstract: {error}", limit)

    differences = []
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        if reference.get(key) != other.get(key):
            differences.append(f"{key} {reference.get(key)} against {other.get(key)}")
    for pin in sorted(set(reference["pins"]) | set(other["pins"])):
        if pin not in other["pins"]:
            differences.append(f"pin {pin} is missing")
        elif pin not in reference["pins"]:
            differences.append(f"pin {pin} is new")
        elif reference["pins"][pin] != other["pins"][pin]:
            differences.append(f"pin {pin} differs")
    removed = reference["obstructions"] - other["obstructions"]
    added = other["obstructions"] - reference["obstructions"]
    if removed or added:
        differences.append(f"obstructions: {len(removed)} shapes removed, {len(added)} added")

    shapes_count = sum(len(pin_shapes) for _, pin_shapes in reference["pins"].values())
    summary = (f"{len(reference['pins'])} pins with {shapes_count} shapes and "
               f"{len(reference['obstructions'])} obstruction shapes")
    if differences:
        listed = "; ".join(differences[:LISTED])
        more = f" and {len(differences) - LISTED} more" if len(differences) > LISTED else ""
        noun = "difference" if len(differences) == 1 else "differences"
        fail(args.name, f"{len(differences)} {noun}: {listed}{more}", limit)
    passed(args.name, f"{summary}, equal in both abstracts, size {reference.get('SIZE')}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compare two GDS files layer by layer on their flattened top cells, and list each layer whose shapes differ."""

import argparse
import collections
import fnmatch
import os
import re

import klayout.db as db

from result import fail, passed

PURPOSES = {"drawing": "", "pin": "PIN", "label": "LABEL", "net": "NET", "blockage": "BLOCKAGE"}


def layer_names(technology, properties):
    """Return {(layer, datatype): name}, the technology's layer map first and the display properties after it."""
    names = {}
    text = open(technology).read()
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name.strip()
    if not names:
        raise ValueError(f"no layer map in {technology}")
    text = open(properties).read()
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
        label = re.search(r"<name>\s*\d+\s*/\s*\d+\s+([^<]+?)\s*</name>", entry)
        if not source or not label:
            continue
        words = label.group(1).split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            purpose = PURPOSES[words.pop().lower()]
            name = "_".join(words) + (f".{purpose}" if purpose else "")
        else:
            name = "_".join(words)
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise ValueError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, name one with --top")
    return tops[0]


def texts(cell, index):
    """Every text of a layer, flattened, as a count by string and position."""
    found = collections.Counter()
    if index is None:
        return found
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    for text in db.Texts(shapes).each():
        found[(text.string, text.x, text.y)] += 1
    return found


def compare(before, top_before, after, top_after, threads, tile_um):
    """Return one row per layer: (layer, datatype, shapes before, after, difference polygons, difference um2,
    texts that differ)."""
    layers = {}
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    # one pass of the tiles over every layer; a layout smaller than a tile has no tile shape
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    outputs = {}
    script = []
    empty_before = db.Region()
    empty_after = db.Region()
    for number, (key, (index_before, index_after)) in enumerate(sorted(layers.items())):
        if index_before is None:
            processor.input(f"b{number}", empty_before)
        else:
            processor.input(f"b{number}", top_before.begin_shapes_rec(index_before))
        if index_after is None:
            processor.input(f"a{number}", empty_after)
        else:
            processor.input(f"a{number}", top_after.begin_shapes_rec(index_after))
        outputs[key] = db.Region()
        processor.output(f"o{number}", outputs[key])
        script.append(f"_output(o{number}, _tile ? (b{number} ^ a{number}) & _tile : b{number} ^ a{number})")
    processor.queue(";".join(script))
    processor.execute("layer comparison")

    rows = []
    for key, (index_before, index_after) in sorted(layers.items()):
        count_before = db.Region(top_before.begin_shapes_rec(index_before)).count() if index_before is not None else 0
        count_after = db.Region(top_after.begin_shapes_rec(index_after)).count() if index_after is not None else 0
        difference = outputs[key].merged()
        text_before = texts(top_before, index_before)
        text_after = texts(top_after, index_after)
        changed_texts = sum(((text_before - text_after) + (text_after - text_before)).values())
        rows.append((key[0], key[1], count_before + sum(text_before.values()), count_after + sum(text_after.values()),
                     difference.count(), difference.area() * before.dbu ** 2, changed_texts))
    return rows


def selected(patterns, names):
    """Layers named by the patterns (names of the layer map, shell patterns or layer/datatype)."""
    chosen = set()
    unmatched = []
    for pattern in patterns:
        numbers = re.fullmatch(r"(\d+)/(\d+)", pattern)
        if numbers:
            found = {(int(numbers.group(1)), int(numbers.group(2)))}
        else:
            found = {key for key, name in names.items() if fnmatch.fnmatchcase(name, pattern)}
        if not found:
            unmatched.append(pattern)
        chosen |= found
    return chosen, unmatched


def main():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--technology", default=os.path.join(platform, "KLayout", "asap7.lyt"))
    parser.add_argument("--properties", default=os.path.join(platform, "KLayout", "asap7.lyp"))
    parser.add_argument("--expect-unchanged", default="", help="layers that must not change, by name or number")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=40.0)
    args = parser.parse_args()

    limit = f"limit no change on {args.expect_unchanged}" if args.expect_unchanged else "report only"
    try:
        names = layer_names(args.technology, args.properties)
        before = db.Layout()
        before.read(args.before)
        after = db.Layout()
        after.read(args.after)
        top_before = top_cell(before, args.before, args.top)
        top_after = top_cell(after, args.after, args.top)
        if abs(before.dbu - after.dbu) > 1e-12:
            raise ValueError(f"database units differ, {before.dbu} and {after.dbu} um")
        if top_before.name != top_after.name:
            raise ValueError(f"top cells {top_before.name} and {top_after.name} differ")
    except (OSError, RuntimeError, ValueError) as error:
        fail(args.name, f"not run, {error}", limit)
    patterns = args.expect_unchanged.replace(",", " ").split()
    unchanged, unmatched = selected(patterns, names)
    if unmatched:
        fail(args.name, f"not run, no layer named {' '.join(unmatched)}", limit)

    try:
        rows = compare(before, top_before, after, top_after, max(1, args.threads), args.tile_um)
    except RuntimeError as error:
        fail(args.name, f"not run, {error}", limit)
    changed = [row for row in rows if row[4] or row[6]]
    print(f"{'layer':<12}{'gds':>8}{'shapes before':>15}{'after':>10}{'xor polygons':>14}{'xor um2':>12}{'texts':>7}")
    for layer, datatype, count_before, count_after, polygons, area, changed_texts in changed:
        name = names.get((layer, datatype), "-")
        print(f"{name:<12}{f'{layer}/{datatype}':>8}{count_before:>15}{count_after:>10}{polygons:>14}{area:>12.3f}"
              f"{changed_texts:>7}")

    label = [names.get(row[:2], f"{row[0]}/{row[1]}") for row in changed]
    broken = [names.get(row[:2], f"{row[0]}/{row[1]}") for row in changed if row[:2] in unchanged]
    if broken:
        fail(args.name, f"{' '.join(broken)} changed, of {len(changed)} changed layers", limit)
    if not changed:
        passed(args.name, f"no layer differs among {len(rows)} layers")
    passed(args.name, f"{len(changed)} of {len(rows)} layers differ: {' '.join(label)}"
           + (f", none of {len(unchanged)} expected unchanged" if unchanged else ""))


if __name__ == "__main__":
    main()

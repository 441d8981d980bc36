#!/usr/bin/env python3
"""Add the router's new wiring to the cut layout: a net that gained a pin keeps its own wiring and takes the new
branch after it, and a new net takes its wiring whole. Every other net is left as the cut layout has it."""

import argparse
import re
import sys

SECTION = re.compile(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS\s*$", re.M | re.S)
NAME = re.compile(r"^\s*-\s+(\S+)")


def nets(text, path):
    match = SECTION.search(text)
    if not match:
        raise SystemExit(f"{path}: no NETS section")
    statements = {}
    body = match.group(2)
    start = 0
    for end in (found.end() for found in re.finditer(r";\s*\n", body)):
        statement = body[start:end]
        start = end
        name = NAME.match(statement)
        if not name:
            raise SystemExit(f"{path}: unparsed net statement '{statement.strip()[:60]}'")
        statements[name.group(1).replace("\\", "")] = statement
    if body[start:].strip():
        raise SystemExit(f"{path}: text after the last net statement")
    if len(statements) != int(match.group(1)):
        raise SystemExit(f"{path}: {len(statements)} nets read, the section declares {match.group(1)}")
    return match, statements


def routing(statement):
    """The wiring of a statement as a list of its parts, without the keywords between them."""
    if "+ ROUTED" not in statement:
        return []
    text = statement.split("+ ROUTED", 1)[1].rstrip()
    if not text.endswith(";") or re.search(r"^\s*\+", text[:-1], re.M):
        raise SystemExit(f"unexpected text after the wiring in '{statement.strip()[:60]}'")
    return [part.strip() for part in re.split(r"\bNEW\b", text[:-1]) if part.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cut", help="layout with the pins moved and the wiring cut where they left")
    parser.add_argument("routed", help="the router's scratch layout")
    parser.add_argument("changes", help="the edit's list of pins that leave, join or start a net")
    parser.add_argument("output")
    args = parser.parse_args()

    cut_text = open(args.cut).read()
    section, cut = nets(cut_text, args.cut)
    _, routed = nets(open(args.routed).read(), args.routed)

    joined = set()
    new = set()
    for line in open(args.changes):
        fields = line.split()
        if fields and fields[0] == "join":
            joined.add(fields[1])
        elif fields and fields[0] == "new":
            new.add(fields[1])

    for name in sorted(joined | new):
        if name not in cut or name not in routed:
            sys.exit(f"net {name} is missing from {args.cut if name not in cut else args.routed}")
        branch = routing(routed[name])
        if not branch:
            sys.exit(f"net {name} was left unrouted")
        kept = routing(cut[name])
        if name in new and kept:
            sys.exit(f"new net {name} already has wiring in {args.cut}")
        if name in joined and not kept:
            sys.exit(f"net {name} gains a pin but has no wiring of its own in {args.cut}")
        head = cut[name].split("+ ROUTED", 1)[0].rstrip()
        if head.endswith(";"):
            head = head[:-1].rstrip()
        parts = kept + branch
        lines = ["+ ROUTED " + parts[0]] + ["NEW " + part for part in parts[1:]]
        cut[name] = head + "\n      " + "\n      ".join(lines) + " ;\n"
        print(f"splice: {name} keeps {len(kept)} shapes and takes {len(branch)} new ones")

    body = "".join(cut.values())
    with open(args.output, "w") as output:
        output.write(cut_text[:section.start(2)] + body + cut_text[section.end(2):])


if __name__ == "__main__":
    main()

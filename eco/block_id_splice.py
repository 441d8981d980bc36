#!/usr/bin/env python3
"""Splice the changed nets' wiring from the router's scratch layout into the edited layout, whose other nets keep
release 1.3's wiring as it was read."""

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
        statements[name.group(1)] = statement
    if body[start:].strip():
        raise SystemExit(f"{path}: text after the last net statement")
    if len(statements) != int(match.group(1)):
        raise SystemExit(f"{path}: {len(statements)} nets read, the section declares {match.group(1)}")
    return match, statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="layout with the changed nets connected and unrouted")
    parser.add_argument("routed", help="the router's scratch layout")
    parser.add_argument("changed", help="names of the changed nets, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    edited_text = open(args.edited).read()
    section, edited = nets(edited_text, args.edited)
    _, routed = nets(open(args.routed).read(), args.routed)
    changed = [line.strip() for line in open(args.changed) if line.strip()]

    spliced = 0
    for name in changed:
        key = name if name in edited else re.sub(r"([\[\]$])", r"\\\1", name)
        if key not in edited or key not in routed:
            sys.exit(f"net {name} is missing from {args.edited if key not in edited else args.routed}")
        if "+ ROUTED" in edited[key]:
            sys.exit(f"net {name} already has wiring in {args.edited}")
        if "+ ROUTED" not in routed[key]:
            connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed[key].split("+")[0]))
            if connections > 1:
                sys.exit(f"net {name} with {connections} pins was left unrouted")
            continue
        edited[key] = routed[key]
        spliced += 1

    body = "".join(edited.values())
    text = edited_text[:section.start(2)] + body + edited_text[section.end(2):]
    with open(args.output, "w") as output:
        output.write(text)
    print(f"splice: {spliced} of {len(changed)} changed nets routed and spliced")


if __name__ == "__main__":
    main()

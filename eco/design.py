#!/usr/bin/env python3
"""Write the design description of the patched RTL: the project's own, with each RTL file taken from the copy."""

import argparse
import json
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the project's design description")
parser.add_argument("rtl", help="folder of the patched copy of rtl/")
parser.add_argument("output")
args = parser.parse_args()

design = json.load(open(args.design))
files = []
for path in design["files"]:
    if os.path.dirname(path) != "rtl":
        raise SystemExit(f"{path} is not in rtl/, so the patched copy can't stand for it")
    copy = os.path.join(args.rtl, os.path.basename(path))
    if not os.path.isfile(copy):
        raise SystemExit(f"{copy} is missing")
    files.append(copy)
design["files"] = files

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")

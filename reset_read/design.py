#!/usr/bin/env python3
"""Write the design description of a release with a read across a core reset fixed (1.5, and 1.7 with --cases and
--repeat): the project's own, with each RTL file taken from the patched copy, the core clock at the release's period,
and the release's testbench cases in place of the locked runs that they repeat. This file is a generator: the design
description under build/ is its output."""

import argparse
import json
import os

# release 1.5's cases, each of which repeats the locked run named here before its own operations, so that the bench
# keeps its twelve runs
CASES = "tests/reset_read"
REPEATED_RUNS = {
    "block_id": "ring_errors",
    "reset_sweep": "ring_reset",
    "reset_read": "core_reset",
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the project's design description")
parser.add_argument("rtl", help="folder of the patched copy of rtl/")
parser.add_argument("output")
parser.add_argument("--clock", default="clk")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--flow-config", required=True, help="the release's flow settings")
parser.add_argument("--flow-sdc", required=True, help="the constraints that the release's flow reads")
parser.add_argument("--cases", default=CASES, help="folder of the release's cases")
parser.add_argument("--repeat", action="append", metavar="CASE=RUN",
                    help="a case and the locked run that it stands in for, in place of release 1.5's")
args = parser.parse_args()

if args.repeat:
    REPEATED_RUNS = dict(pair.split("=", 1) for pair in args.repeat)
CASES = args.cases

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

clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    raise SystemExit(f"the design description has {len(clocks)} clocks on port {args.clock}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

design["flow"]["config"] = args.flow_config
design["flow"]["sdc"] = [args.flow_sdc]

bench = design["bench"]
plusargs = list(bench["plusargs"])
for name, repeated in REPEATED_RUNS.items():
    for file in ("beats.hex", "expect.hex", "ring.hex", "control.hex"):
        if not os.path.isfile(os.path.join(CASES, name, file)):
            raise SystemExit(f"{CASES}/{name}/{file} is missing")
    if plusargs.count(f"+test={repeated}") != 1:
        raise SystemExit(f"the bench has no single run +test={repeated} for {name} to stand in for")
    plusargs[plusargs.index(f"+test={repeated}")] = f"+test={name} +cases={CASES}"
bench["plusargs"] = plusargs
bench["data"] = list(bench["data"]) + [CASES]

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")

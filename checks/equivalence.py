#!/usr/bin/env python3
"""Prove a netlist of the flow equal to the RTL, with scan held off."""

import argparse
import glob
import os
import re
import shlex
import subprocess

from result import fail, passed, run_logged


def remove_scan_outputs(source, target):
    text = open(source).read()
    header_end = text.find(");")
    if header_end < 0 or not re.search(r"\bscan_out\b", text[:header_end]):
        raise ValueError(f"{source} has no scan_out in its port list")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end], count=1)
    body, count = re.subn(r"^(\s*)output\s+(\[15:0\]\s*)?scan_out\s*;", r"\1wire \2scan_out;",
                          text[header_end:], count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"{source} declares no output scan_out")
    with open(target, "w") as out:
        out.write(header + body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", help="Verilog netlist")
    parser.add_argument("--db", help="layout database, written out as a netlist first")
    parser.add_argument("--stages", required=True, help="stage netlists that synthesis wrote")
    parser.add_argument("--rtl", nargs="*", default=sorted(glob.glob("rtl/*.v")))
    parser.add_argument("--top", default="blenheim_dpc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--equivalence", default=os.environ.get("CHECK_EQUIVALENCE", ""))
    parser.add_argument("--layout", default=os.environ.get("CHECK_LAYOUT", ""))
    args = parser.parse_args()

    limit = "limit: proved equal"
    os.makedirs(args.out, exist_ok=True)
    netlist = args.netlist
    if args.db:
        if not os.path.isfile(args.db):
            fail(args.name, f"not run, {args.db} is missing", limit)
        netlist = os.path.join(args.out, "layout.v")
        command = shlex.split(args.layout) + [os.path.join(os.path.dirname(__file__), "write_netlist.tcl")]
        environment = dict(os.environ, DB=args.db, NETLIST=netlist)
        if run_logged(command, os.path.join(args.out, "write_netlist.log"), environment) != 0 \
                or not os.path.isfile(netlist):
            fail(args.name, "not run, the database could not be written as a netlist", limit)
    if not netlist or not os.path.isfile(netlist):
        fail(args.name, f"not run, netlist {netlist} is missing", limit)
    if not os.path.isdir(args.stages):
        fail(args.name, f"not run, stages {args.stages} are missing", limit)
    if not args.rtl:
        fail(args.name, "not run, no RTL files", limit)
    if not args.equivalence:
        fail(args.name, "not run, no equivalence command given", limit)

    trimmed = os.path.join(args.out, "netlist_without_scan_out.v")
    try:
        remove_scan_outputs(netlist, trimmed)
    except (OSError, ValueError) as error:
        fail(args.name, f"not run, {error}", limit)

    command = shlex.split(args.equivalence) + [os.path.join(args.out, "work"), args.top, trimmed, args.stages] + args.rtl
    result = subprocess.run(command, capture_output=True, text=True)
    verdict = (result.stdout.strip().splitlines() or ["no verdict"])[-1]
    summary = verdict.split(":")[0]
    if "dont_care" in verdict:
        summary += ", unknowns of the RTL taken as any value"
    if result.returncode == 0:
        passed(args.name, summary)
    fail(args.name, f"exit {result.returncode}, {summary}", limit)


if __name__ == "__main__":
    main()

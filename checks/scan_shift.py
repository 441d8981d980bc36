#!/usr/bin/env python3
"""Scan shift simulation: a pattern leaves every chain after exactly its length."""

import argparse
import os
import re
import shlex
import subprocess
import sys

from result import fail, passed, run_logged

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
CHAINS = 16
MARGIN = 256


def recorded_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.search(r"scan stitch: chain (\d+) has (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# spare flops for metal-only changes are on no chain
def scan_flops(netlist):
    return len(re.findall(r"^\s*SDFH\w+\s+(?!spare_)", open(netlist).read(), re.M))


def measured_shift(inputs, outputs):
    """Return (length, inverted) of the one shift that explains every known output bit, or None."""
    cycles = len(inputs)
    found = []
    for delay in range(cycles - MARGIN // 2):
        for inverted in (0, 1):
            known = 0
            agree = True
            for cycle in range(delay, cycles):
                bit = outputs[cycle]
                if bit not in "01":
                    agree = False
                    break
                known += 1
                if int(bit) != int(inputs[cycle - delay]) ^ inverted:
                    agree = False
                    break
            if agree and known >= MARGIN // 2:
                found.append((delay + 1, bool(inverted)))
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", help="Verilog netlist with stitched chains")
    parser.add_argument("--db", help="layout database, written out as a netlist first")
    parser.add_argument("--chains", required=True, help="log or file with the lines 'scan stitch: chain N has M flops'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", default=os.environ.get("CHECK_SIMULATE", ""))
    parser.add_argument("--layout", default=os.environ.get("CHECK_LAYOUT", ""))
    parser.add_argument("--cells", help="cell model list in place of the kit's")
    args = parser.parse_args()

    limit = f"limit: all {CHAINS} chains shift by their length"
    os.makedirs(args.out, exist_ok=True)
    if not args.simulate:
        fail(args.name, "not run, no simulator command given", limit)
    if not os.path.isfile(args.chains):
        fail(args.name, f"not run, chain record {args.chains} is missing", limit)
    lengths = recorded_lengths(args.chains)
    if sorted(lengths) != list(range(CHAINS)) or min(lengths.values()) < 1:
        fail(args.name, f"not run, {args.chains} records chains {sorted(lengths)}", limit)

    netlist = args.netlist
    if args.db:
        if not os.path.isfile(args.db):
            fail(args.name, f"not run, {args.db} is missing", limit)
        netlist = os.path.join(args.out, "layout.v")
        command = shlex.split(args.layout) + [os.path.join(CHECKS, "write_netlist.tcl")]
        environment = dict(os.environ, DB=args.db, NETLIST=netlist)
        if run_logged(command, os.path.join(args.out, "write_netlist.log"), environment) != 0 \
                or not os.path.isfile(netlist):
            fail(args.name, "not run, the database could not be written as a netlist", limit)
    if not netlist or not os.path.isfile(netlist):
        fail(args.name, f"not run, netlist {netlist} is missing", limit)

    flops = scan_flops(netlist)
    if flops != sum(lengths.values()):
        fail(args.name, f"{flops} scan flops in the netlist, {sum(lengths.values())} in the chains", limit)

    if args.cells:
        cells = open(args.cells).read().split()
    else:
        cell_dir = os.path.join(args.out, "cells")
        made = subprocess.run([sys.executable, os.path.join(CHECKS, "cell_models.py"), "--out", cell_dir],
                              capture_output=True, text=True)
        if made.returncode != 0:
            fail(args.name, f"not run, cell models: {made.stderr.strip()}", limit)
        cells = open(os.path.join(cell_dir, "cells.f")).read().split()
    memories = [os.path.join(ROOT, "tb/models", name) for name in sorted(os.listdir(os.path.join(ROOT, "tb/models")))]
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join([os.path.abspath(netlist)] + memories + cells
                            + [os.path.join(CHECKS, "blenheim_dpc_scan_tb.v")]) + "\n")

    cycles = max(lengths.values()) + MARGIN
    log = os.path.join(args.out, "simulation.log")
    command = shlex.split(args.simulate) + ["--netlist", file_list, "blenheim_dpc_scan_tb", log, f"+cycles={cycles}"]
    status = run_logged(command, os.path.join(args.out, "command.log"))
    rows = re.findall(r"^SCAN \d+ in ([01xz]{16}) out ([01xz]{16})$", open(log).read() if os.path.isfile(log) else "", re.M)
    if status != 0 or len(rows) != cycles:
        fail(args.name, f"not run, simulator exit {status} with {len(rows)} of {cycles} cycles, see {log}", limit)

    wrong = []
    for chain in range(CHAINS):
        # bit strings print the highest chain first
        inputs = [row[0][CHAINS - 1 - chain] for row in rows]
        outputs = [row[1][CHAINS - 1 - chain] for row in rows]
        expected = (lengths[chain], lengths[chain] % 2 == 1)
        shift = measured_shift(inputs, outputs)
        if shift != expected:
            seen = "no single shift" if shift is None else f"{shift[0]} cycles{' inverted' if shift[1] else ''}"
            wrong.append(f"chain {chain} {seen} for {lengths[chain]} flops")
    if wrong:
        fail(args.name, ", ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else ""), limit)
    passed(args.name, f"{CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops "
                      f"({flops} in all) shift by their length, inverted where odd")


if __name__ == "__main__":
    main()

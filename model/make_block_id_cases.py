#!/usr/bin/env python3

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import make_cases  # noqa: E402
from dpc_model import (  # noqa: E402
    BLOCK_CODE, BLOCK_ID, COMMAND, FRAME_WIDTH, GLOBAL_STATUS, READ, REQUEST_STATUS, STATUS_DONE, STATUS_NOT_READY,
    block_identifier, context_register, tracker_address,
)
from make_cases import (  # noqa: E402
    CHECKED, COMPARE_DATA, COMPARE_STATUS, CORE_RESET, MAY_BE_LOST, NO_WAIT, NO_WAIT_ADDRESS, NODE,
    RETRY_NOT_READY, RING_RESET, WAIT_CORE_RESET, WAIT_RING_CYCLES,
)

PART = "blenheim_dpc_1200-block_id"
GENERATOR = "model/make_block_id_cases.py"

# the core sees the request for two cycles and for one after resets of about 43 and 44 cycles at 833 ps, and of
# 39 and 40 at 909 ps
DROP_LENGTHS = range(37, 50)

# An access of the sweep takes about 33 ring cycles, and 57 with a retry, over which the core clock moves by 0.16
# to 0.29 of its period against the ring clock at 833 ps. Five tries of each length leave no gap of half a period
# between the points where the resets end, so two lengths in a row reach both one-cycle windows wherever the
# sweep starts.
DROP_TRIES = 5

# core resets right after a read is launched, from one that ends in time for the read to be performed to
# one that still runs when the read's slot ends
SLOT_LENGTHS = range(110, 231, 8)


def block_id(case):
    """BLOCK_ID and its neighbours, writes that it ignores, and reads of it around two core resets."""
    value = case.model.read_register(BLOCK_ID)
    assert value == block_identifier(case.model.part) and value >> 16 == BLOCK_CODE
    case.read(BLOCK_ID)
    case.read(BLOCK_ID + 1)
    case.read(GLOBAL_STATUS)
    case.read(COMMAND)

    # a write that reached COMMAND or GLOBAL_STATUS would start a clear or clear marker_error
    for data in (~value & 0xFFFFFFFF, 0xFFFFFFFF, 0):
        case.write(BLOCK_ID, data)
        case.read(BLOCK_ID)
    case.read(GLOBAL_STATUS)
    case.read(BLOCK_ID + 1)
    case.read(tracker_address(3, 8))

    # the ring keeps the address of its last request, 0x0042 here, and the core loads it in every reset cycle
    case.read(BLOCK_ID)
    case.operation(CORE_RESET, data=600, flags=NO_WAIT)
    case.figures["core_resets"] += 1
    case.model.core_reset()
    case.operation(WAIT_RING_CYCLES, data=20)
    case.packet(NODE << 4 | READ, BLOCK_ID, 0, REQUEST_STATUS, 0, STATUS_NOT_READY, flags=COMPARE_STATUS)
    case.operation(WAIT_CORE_RESET)
    case.read(BLOCK_ID, flags=CHECKED | RETRY_NOT_READY)

    # a short reset, with the read in the first ring cycle after it
    case.read(BLOCK_ID)
    case.operation(CORE_RESET, data=40)
    case.figures["core_resets"] += 1
    case.model.core_reset()
    case.read(BLOCK_ID, flags=CHECKED | RETRY_NOT_READY)
    case.read(context_register(0, FRAME_WIDTH))


def reset_sweep(case):
    """Core resets of swept lengths against a read's request and its slot in the ring node."""
    address = context_register(2, FRAME_WIDTH)
    value = case.model.read_register(address)

    # the core comes out of reset just before a ring reset takes the request away, so that it sees the request
    # fall in its decode or access cycle and drops the access
    for length in (length for length in DROP_LENGTHS for _ in range(DROP_TRIES)):
        case.read(address, flags=NO_WAIT_ADDRESS | MAY_BE_LOST, check_stable=False)
        case.operation(CORE_RESET, data=length, flags=NO_WAIT)
        case.figures["core_resets"] += 1
        case.model.core_reset()
        case.operation(WAIT_RING_CYCLES, data=1)
        case.operation(RING_RESET, data=3)
        case.figures["ring_resets"] += 1
        case.operation(WAIT_CORE_RESET)
        case.read(address, flags=CHECKED | RETRY_NOT_READY)

    # the read is performed after the reset, in time for its slot or not, and never times out
    for length in SLOT_LENGTHS:
        case.packet(NODE << 4 | READ, address, value, REQUEST_STATUS, value, STATUS_NOT_READY,
                    flags=COMPARE_DATA | COMPARE_STATUS | NO_WAIT_ADDRESS, alternatives=(STATUS_DONE,))
        case.operation(CORE_RESET, data=length)
        case.figures["core_resets"] += 1
        case.model.core_reset()
        case.read(address, flags=CHECKED | RETRY_NOT_READY)


# each run is a locked run with operations added after its last one, so that it can stand in for that run
RUNS = {
    "block_id": ("ring_errors", block_id),
    "reset_sweep": ("ring_reset", reset_sweep),
}


def build(name, lanes=make_cases.LANES, seed=2024):
    base, extend = RUNS[name]
    case = make_cases.Case(name, lanes, seed + make_cases.RUNS.index(base), PART, GENERATOR)
    make_cases.BUILDERS[base](case)
    extend(case)
    case.check_reachable()
    case.check_timing()
    return case


def main():
    parser = argparse.ArgumentParser(
        description="Generate the testbench cases of the identification register's part, in the format of "
                    "model/make_cases.py. Each run repeats a locked run and adds its own ring operations after "
                    "that run's last one.",
        epilog="Runs: " + ", ".join(f"{name} (after {base})" for name, (base, _) in RUNS.items()))
    parser.add_argument("--lanes", type=int, default=make_cases.LANES, choices=(2, 4))
    parser.add_argument("--output", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "block_id",
                        help="folder that receives one sub-folder a run (default tests/block_id)")
    parser.add_argument("--seed", type=int, default=2024, help="base seed, as for the locked runs")
    parser.add_argument("runs", nargs="*", default=list(RUNS), metavar="RUN", help="runs to write (default all)")
    arguments = parser.parse_args()
    for name in arguments.runs:
        if name not in RUNS:
            parser.error(f"unknown run {name}")
        case = build(name, arguments.lanes, arguments.seed)
        case.write_files(arguments.output / name)
        print(f"{name}: {case.beat_count} input beats, {case.output_count} output beats, "
              f"{len(case.operations)} ring operations")


if __name__ == "__main__":
    main()

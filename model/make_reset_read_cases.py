#!/usr/bin/env python3

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import make_block_id_cases  # noqa: E402
import make_cases  # noqa: E402
from dpc_model import (  # noqa: E402
    BLOCK_ID, FRAME_HEIGHT, FRAME_WIDTH, READ, REQUEST_STATUS, STATUS_DONE, STATUS_NOT_READY, ZONE_ROW_BOUND,
    context_register, make_entry, statistics_address, tracker_address,
)
from make_cases import (  # noqa: E402
    CHECKED, COMPARE_DATA, COMPARE_STATUS, CORE_RESET, NO_WAIT, NO_WAIT_ADDRESS, NODE, RETRY_NOT_READY,
    WAIT_CORE_RESET, WAIT_RING_CYCLES,
)

PART = "blenheim_dpc_1200-reset_read"
GENERATOR = "model/make_reset_read_cases.py"

# the shortest core reset of release 1.5 at 833 ps, and a long one that outlasts the read's slot
RESET_LENGTHS = (32, 300)

# Ring cycles from a read's launch to the request for the core reset, where -1 asks for the reset before the
# read is sent. A register read is acknowledged 3.4 to 4.1 ns after its launch and a memory read 7.5 to 8.3 ns
# after it, and the reset starts 1.9 to 2.7 ns after its request, so the reset starts in the acknowledge's ring
# cycle at 0 and up to five ring cycles after it at 5. At -1 the read is launched four ring cycles after the
# reset starts, or refused.
DELAYS = range(-1, 6)
TRIES = 3

# resets asked for right after a register read is launched, so that the reset's first cycle can meet the cycle
# in which acknowledge_value loads; the clocks drift by 4 ps a ring cycle at 833 ps, and the tries are spread
# over the core period by the waits between them
LOAD_TRIES = 8
LOAD_SPACING = 23


def tracker_entries():
    return {
        tracker_address(2, 5): make_entry(0xABC, 0x5A5, static=True, confidence=5),
        tracker_address(2, 50): make_entry(0x123, 0x7E1, confidence=3),
    }


def across_reset(case, address, delay, length, held_for=0):
    """A read whose reset is asked for delay ring cycles after its launch. The answer must be 0x04 or 0x01 with
    the data read before the reset, which the reset leaves as it is, so that a reply of 0 fails. With held_for, a
    first reset of that many core cycles, asked for as the read is launched, holds the read until it ends, and the
    delay counts from that reset."""
    replies = case.model.read_across_core_reset(address)
    values = {data for status, data in replies if status == STATUS_DONE}
    assert len(values) == 1 and 0 not in values, f"{address:#06x} can be answered {sorted(values)}"
    value = values.pop()
    if delay < 0:
        case.operation(CORE_RESET, data=length, flags=NO_WAIT)
    case.packet(NODE << 4 | READ, address, value, REQUEST_STATUS, value, STATUS_DONE,
                flags=COMPARE_DATA | COMPARE_STATUS | NO_WAIT_ADDRESS, alternatives=(STATUS_NOT_READY,))
    if held_for:
        case.operation(CORE_RESET, data=held_for, flags=NO_WAIT)
        case.figures["core_resets"] += 1
        case.model.core_reset()
    if delay > 0:
        case.operation(WAIT_RING_CYCLES, data=delay)
    if delay >= 0:
        case.operation(CORE_RESET, data=length, flags=NO_WAIT)
    case.figures["core_resets"] += 1
    case.figures["reads_across_resets"] = case.figures.get("reads_across_resets", 0) + 1
    case.operation(WAIT_CORE_RESET)
    case.read(address, flags=CHECKED | RETRY_NOT_READY)


def reset_read(case, block_id=True):
    """Register, tracker and statistics reads whose acknowledge meets a core reset, and resets that meet a load
    of acknowledge_value."""
    for address, word in tracker_entries().items():
        case.write(address, word)
        case.read(address)

    # values that a core reset leaves as they are, none of them 0
    addresses = [context_register(2, FRAME_WIDTH), context_register(3, ZONE_ROW_BOUND + 2)]
    if block_id:
        addresses.append(BLOCK_ID)
    addresses += list(tracker_entries()) + [statistics_address(1, 1, 0), statistics_address(0, 1, 9)]

    for length in RESET_LENGTHS:
        for _ in range(TRIES):
            for delay in DELAYS:
                for address in addresses:
                    across_reset(case, address, delay, length)

    for _ in range(LOAD_TRIES):
        across_reset(case, context_register(3, FRAME_HEIGHT), 0, RESET_LENGTHS[0])
        case.operation(WAIT_RING_CYCLES, data=LOAD_SPACING)
    if block_id:
        case.read(BLOCK_ID)


def reset_read_without_block_id(case):
    reset_read(case, block_id=False)


# A ring operation asks for a reset only at a ring cycle, 11 core cycles at 909 ps, so the sweep moves the
# acknowledge instead. The first reset holds the read, and the core acknowledges it 4 core cycles after that reset
# for a register and 9 for a memory word. The second reset starts 77 core cycles after the first, so its first edge
# comes 73 - L core cycles after a register's acknowledge and 68 - L after a memory word's, where L is the first
# reset's length: from 41 to -3 and from 36 to -8 over the lengths below, of which the last still ends before the
# second reset starts. The ring node takes the data 22 to 33 core cycles after the acknowledge.
HOLD_WAIT = 6
HELD_LENGTHS = range(32, 77)

# Where a core edge falls within 8 ps after the ring cycle that asks for the second reset, that reset starts one
# cycle late. The clocks drift by 1 ps a ring cycle at 909 ps, and a point takes over 60 ring cycles, so each length
# is run twice in a row and one of the two is on time.
HOLD_TRIES = 2


def reset_offsets(case):
    """Reads of a register, a tracker word and a statistics word with a core reset at every core cycle from just
    before their acknowledge to past the ring node's capture of the data."""
    addresses = [context_register(2, FRAME_WIDTH), tracker_address(3, 8), statistics_address(0, 1, 0)]
    for address in addresses:
        for length in RESET_LENGTHS:
            for held in HELD_LENGTHS:
                for _ in range(HOLD_TRIES):
                    across_reset(case, address, HOLD_WAIT, length, held_for=held)


# each run is a locked run with operations added after its last one, so that it can stand in for that run
RUNS = {
    "block_id": ("ring_errors", make_block_id_cases.block_id),
    "reset_sweep": ("ring_reset", make_block_id_cases.reset_sweep),
    "reset_read": ("core_reset", reset_read),
}

# not committed here: runs with no BLOCK_ID read, for releases whose revision differs and for the fault checks
VARIANTS = {
    "reset_read_without_block_id": ("core_reset", reset_read_without_block_id),
    "reset_offsets": ("ring_errors", reset_offsets),
}


def build(name, lanes=make_cases.LANES, seed=2024, part=PART, generator=GENERATOR, runs=None):
    base, extend = (runs or {**RUNS, **VARIANTS})[name]
    case = make_cases.Case(name, lanes, seed + make_cases.RUNS.index(base), part, generator)
    make_cases.BUILDERS[base](case)
    extend(case)
    case.check_reachable()
    case.check_timing()
    return case


def main(runs=RUNS, variants=VARIANTS, part=PART, generator=GENERATOR, folder="reset_read",
         description="Generate the testbench cases of release 1.5 of the 1.2 GHz part, in the format of "
                     "model/make_cases.py."):
    known = {**runs, **variants}
    parser = argparse.ArgumentParser(
        description=description + " Each run repeats a locked run and adds its own ring operations after that run's "
                                  "last one.",
        epilog="Runs: " + ", ".join(f"{name} (after {base})" for name, (base, _) in known.items()))
    parser.add_argument("--lanes", type=int, default=make_cases.LANES, choices=(2, 4))
    parser.add_argument("--output", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / folder,
                        help=f"folder that receives one sub-folder a run (default tests/{folder})")
    parser.add_argument("--seed", type=int, default=2024, help="base seed, as for the locked runs")
    parser.add_argument("runs", nargs="*", default=list(runs), metavar="RUN", help="runs to write (default all)")
    arguments = parser.parse_args()
    for name in arguments.runs:
        if name not in known:
            parser.error(f"unknown run {name}")
        case = build(name, arguments.lanes, arguments.seed, part, generator, known)
        case.write_files(arguments.output / name)
        print(f"{name}: {case.beat_count} input beats, {case.output_count} output beats, "
              f"{len(case.operations)} ring operations")


if __name__ == "__main__":
    main()

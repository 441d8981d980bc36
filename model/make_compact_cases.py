#!/usr/bin/env python3

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import make_cases  # noqa: E402
import make_reset_read_cases  # noqa: E402

PART = "blenheim_dpc_compact"
GENERATOR = "model/make_compact_cases.py"

# release 1.5's runs, each repeating the same locked run
RUNS = make_reset_read_cases.RUNS


def build(name, lanes=make_cases.LANES, seed=2024):
    return make_reset_read_cases.build(name, lanes, seed, PART, GENERATOR)


def main():
    parser = argparse.ArgumentParser(
        description="Generate the testbench cases of the compact part, release 1.5's runs answered with the "
                    "compact part's registers, in the format of model/make_cases.py.",
        epilog="Runs: " + ", ".join(f"{name} (after {base})" for name, (base, _) in RUNS.items()))
    parser.add_argument("--lanes", type=int, default=make_cases.LANES, choices=(2, 4))
    parser.add_argument("--output", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "compact",
                        help="folder that receives one sub-folder a run (default tests/compact)")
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

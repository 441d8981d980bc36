#!/usr/bin/env python3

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
    make_reset_read_cases.main(RUNS, {}, PART, GENERATOR, "compact",
                               "Generate the testbench cases of the compact part, release 1.5's runs answered with "
                               "the compact part's registers, in the format of model/make_cases.py.")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import functools
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import make_reset_read_cases  # noqa: E402

PART = "blenheim_dpc-reset_read"
GENERATOR = "model/make_reset_read_1100_cases.py"

# release 1.5's runs without BLOCK_ID, which reads 0 on this part, and the sweep of the reset against the
# acknowledge in place of release 1.5's block_id run
RUNS = {
    "reset_sweep": make_reset_read_cases.RUNS["reset_sweep"],
    "reset_read": make_reset_read_cases.VARIANTS["reset_read_without_block_id"],
    "reset_offsets": make_reset_read_cases.VARIANTS["reset_offsets"],
}


build = functools.partial(make_reset_read_cases.build, part=PART, generator=GENERATOR, runs=RUNS)
main = functools.partial(make_reset_read_cases.main, RUNS, {}, PART, GENERATOR, "reset_read_1100",
                         "Generate the testbench cases of release 1.7, the 1.1 GHz part with a read across a core "
                         "reset answered with its own data, in the format of model/make_cases.py.")


if __name__ == "__main__":
    main()

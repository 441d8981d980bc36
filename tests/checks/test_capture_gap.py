"""The capture gap check passes release 1.5's RTL and the compact part's, and fails release 1.4's, a late shortest
reset, a bench at another period and a bad log."""

import os
import stat

import pytest

from test_checks import ROOT, assert_fail, assert_pass, check
from test_tracker_clear import patched_rtl

RELEASE_1_4 = [os.path.join(ROOT, path) for path in
               ("eco/memory_gating.patch", "speed/speed_1200.patch", "eco/block_id.patch")]
RELEASE_1_5 = RELEASE_1_4 + [os.path.join(ROOT, "reset_read/reset_read.patch")]
COMPACT = RELEASE_1_5 + [os.path.join(ROOT, "compact/compact.patch")]

# a short sweep: the lengths about the shortest reset that the RTL meets and about the specified one
SWEEP = ["--lengths", "20", "33", "--shifts", "6"]


@pytest.fixture(scope="module")
def release_1_4(tmp_path_factory):
    return patched_rtl(tmp_path_factory.mktemp("release_1_4"), RELEASE_1_4)


@pytest.fixture(scope="module")
def release_1_5(tmp_path_factory):
    return patched_rtl(tmp_path_factory.mktemp("release_1_5"), RELEASE_1_5)


@pytest.fixture(scope="module")
def compact(tmp_path_factory):
    return patched_rtl(tmp_path_factory.mktemp("compact"), COMPACT)


def run(tmp_path, design, *options):
    return check("capture_gap.py", "--name", "capture_gap", "--out", str(tmp_path), *SWEEP, *options,
                 "--design", *design)


def test_capture_gap_passes_release_1_5(tmp_path, release_1_5):
    outcome = run(tmp_path, release_1_5)
    assert_pass(outcome)
    assert "listed: gaps under 833 ps at 20 cycles" in outcome[1]
    table = (tmp_path / "capture_gap.txt").read_text()
    assert " 32 " in table and "in specification" in table


def test_capture_gap_fails_release_1_4_on_cleared_words(tmp_path, release_1_4):
    assert_fail(run(tmp_path, release_1_4), "cleared to 0 by the reset) at 32 to 33 cycles")


def test_capture_gap_expecting_cleared_words(tmp_path, release_1_4, release_1_5):
    assert_pass(run(tmp_path / "1_4", release_1_4, "--expect-cleared"))
    assert_fail(run(tmp_path / "1_5", release_1_5, "--expect-cleared"), "the check passes")


def test_capture_gap_fails_a_shortest_reset_that_the_rtl_misses(tmp_path, release_1_5):
    assert_fail(run(tmp_path, release_1_5, "--spec-length", "20"), "gaps under 833 ps at 20 cycles")


# at 909 ps the reload comes late enough from 19 cycles on, the compact part's own bound
def test_capture_gap_passes_the_compact_part_at_909_ps(tmp_path, compact):
    outcome = run(tmp_path, compact, "--lengths", "18", "33", "--period-ps", "909")
    assert_pass(outcome)
    assert "listed: gaps under 909 ps at 18 cycles" in outcome[1]


def test_capture_gap_fails_the_compact_part_with_a_shortest_reset_of_18_cycles(tmp_path, compact):
    assert_fail(run(tmp_path, compact, "--lengths", "18", "33", "--period-ps", "909", "--spec-length", "18"),
                "gaps under 909 ps at 18 cycles")


def test_capture_gap_fails_without_the_simulator(tmp_path, release_1_5):
    assert_fail(run(tmp_path, release_1_5, "--simulate", str(tmp_path / "absent")), "not run")


def test_capture_gap_fails_a_missing_design_file(tmp_path):
    assert_fail(run(tmp_path, [str(tmp_path / "absent.v")]), "not run, missing")


@pytest.mark.parametrize("log, words", [
    ("GAP periods 10000 833\nGAP trial 1 register 0 0 0 70 1000\nGAP done 1\n", "no capture in 1 trials"),
    ("GAP periods 10000 833\nGAP trial 1 register 0 0 0 70\nGAP done 1\n", "unparsed line"),
    ("GAP periods 10000 833\nGAP trial 1 register 0 0 0 70 1000\n", "without a summary"),
    ("GAP periods 10000 833\nGAP trial 1 register 32 0 0 70 1000\nGAP acknowledge 2000\nGAP change 2000 00000005\n"
     "GAP capture 30000 00000005\nGAP reset 40000 66656\nGAP done 1\n", "no capture across a reset of 32 cycles"),
    ("GAP periods 10000 833\nGAP trial 1 register 32 0 0 70 1000\nGAP reset 3000 4666\nGAP done 1\n",
     "asked for a reset of 32 cycles and got 2 cycles"),
    ("GAP periods 10000 909\nGAP trial 1 register 0 0 0 70 1000\nGAP done 1\n",
     "the bench ran the core clock at 909 ps for 833 ps"),
])
def test_capture_gap_fails_a_log_it_cannot_use(tmp_path, release_1_5, log, words):
    simulator = tmp_path / "simulate.sh"
    simulator.write_text(f"#!/bin/sh\ncat > \"$3\" <<'LOG'\n{log}LOG\n")
    simulator.chmod(simulator.stat().st_mode | stat.S_IXUSR)
    assert_fail(run(tmp_path, release_1_5, "--simulate", str(simulator)), words)

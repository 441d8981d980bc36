"""The tracker clear check passes the released RTL and fails a tracker memory gated by the unit's enable."""

import os
import shutil
import subprocess

import pytest

from test_checks import ROOT, assert_fail, assert_pass, check

# release 1.2's memory clock gating, then its tracker memory enable gated by the unit's own
RELEASE_1_2 = os.path.join(ROOT, "eco/memory_gating.patch")
UNIT_GATED = os.path.join(ROOT, "tests/checks/tracker_enable_gated.patch")
# the speed grade's patch, then its tracker memory enable gated by the unit's enable without the memory's own term
SPEED_GRADE = os.path.join(ROOT, "speed/speed_1200.patch")
UNIT_GATED_1200 = os.path.join(ROOT, "tests/checks/tracker_enable_gated_1200.patch")


def patched_rtl(folder, patches):
    shutil.copytree(os.path.join(ROOT, "rtl"), folder / "rtl")
    for patch in patches:
        with open(patch) as handle:
            subprocess.run(["patch", "-p1", "-d", str(folder), "--no-backup-if-mismatch", "-s"], stdin=handle,
                           check=True)
    return sorted(str(path) for path in (folder / "rtl").glob("*.v"))


def test_tracker_clear_passes_the_rtl(tmp_path):
    assert_pass(check("tracker_clear.py", "--name", "tracker_clear", "--out", str(tmp_path)))


@pytest.mark.parametrize("patches, words", [
    ([RELEASE_1_2], ""),
    ([RELEASE_1_2, UNIT_GATED], "1 of 256 words uncleared, first 255 (ffffffff)"),
    ([RELEASE_1_2, SPEED_GRADE], ""),
    ([RELEASE_1_2, SPEED_GRADE, UNIT_GATED_1200], "1 of 256 words uncleared, first 255 (ffffffff)"),
])
def test_tracker_clear_tells_a_memory_enable_gated_by_the_unit(tmp_path, patches, words):
    design = patched_rtl(tmp_path / "copy", patches)
    outcome = check("tracker_clear.py", "--name", "tracker_clear", "--out", str(tmp_path / "run"), "--design", *design)
    if words:
        assert_fail(outcome, words)
    else:
        assert_pass(outcome)


def test_tracker_clear_fails_without_its_netlist(tmp_path):
    assert_fail(check("tracker_clear.py", "--name", "tracker_clear", "--out", str(tmp_path),
                      "--netlist", str(tmp_path / "absent.v")), "not run")


def test_tracker_clear_fails_a_netlist_without_the_tracker_memory(tmp_path):
    netlist = tmp_path / "blenheim_dpc.v"
    netlist.write_text("module blenheim_dpc(clk);\n  input clk;\nendmodule\n")
    assert_fail(check("tracker_clear.py", "--name", "tracker_clear", "--out", str(tmp_path / "run"),
                      "--netlist", str(netlist)), "not run, the netlist has no fakeram7_256x32")

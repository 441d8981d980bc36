"""The power breakdown holds its rows to the power check's totals, and fails where they differ by more than 1%."""

import json

import pytest

from test_checks import WINDOWS, assert_fail, assert_pass, check, power_report

CORNERS = ("slow", "typical")
RUNS = ("workload", "idle", "quarter")

# one register behind one gate in the tracker, its gate and a memory; each run's report totals 15 mW
INSTANCES = {
    "tracker.entry_reg": ("tracker", 0.0060),
    "tracker.entry_gate.gate": ("clock gates", 0.0040),
    "tracker.memory.memory": ("tracker memory", 0.0050),
}
GATES = ["gate\ttracker.entry_gate.gate\ttracker\t\t_00001_\t_00002_\ttracker.entry_gate\tentry_valid\t\t\t\t",
         "register\ttracker.entry_reg\ttracker.entry_gate.gate\t_00003_"]


def write_breakdown(folder, instances=INSTANCES, check_memory_mw=5.0):
    """The power check's reports in folder/check, and what the breakdown's own run leaves, in folder/out."""
    checked, out = folder / "check", folder / "out"
    for corner in CORNERS:
        (checked / corner).mkdir(parents=True)
        (out / corner).mkdir(parents=True)
        for run in RUNS:
            (checked / corner / f"{run}.power").write_text(power_report(corner, 10.0, window=WINDOWS[run],
                                                                        memory_mw=check_memory_mw))
            entries = [{"name": name.replace("[", "\\[").replace("]", "\\]"), "internal": total * 0.7,
                        "switching": total * 0.2, "leakage": total * 0.1, "total": total}
                       for name, (_, total) in instances.items()]
            (out / corner / f"{run}.instances.json").write_text(json.dumps(entries))
    (out / "rows.tsv").write_text("".join(f"{name}\t{row}\n" for name, (row, _) in INSTANCES.items()))
    (out / "gates.tsv").write_text("\n".join(GATES) + "\n")
    for run in RUNS:
        start, end = (int(value) for value in WINDOWS[run].split())
        duration = (end - start) * 1000
        edges = round(duration / 909)
        activity = {"gates": {"tracker.entry_gate.gate": {"duration": duration, "high": duration // 2, "unknown": 0,
                                                          "edges": edges // 2, "changes": edges // 8}},
                    "registers": {"tracker.entry_reg": edges // 8}, "nets": {"_00003_": edges // 8}}
        (out / f"{run}.activity.json").write_text(json.dumps(activity))
        (out / f"{run}.cycles").write_text(f"window {start} {end} nets 1 of 1\n"
                                           f"gate tracker.entry_gate.gate cycles {edges // 8}\n"
                                           f"net _00003_ changes {edges // 8}\n")
    return checked, out


def breakdown(checked, out):
    return check("power_breakdown.py", "--name", "power_breakdown", "--activity", str(checked), "--out", str(out),
                 "--reports")


def test_power_breakdown_adds_up_to_the_check(tmp_path):
    outcome = breakdown(*write_breakdown(tmp_path))
    assert_pass(outcome)
    assert "slow workload 15.00 mW" in outcome[1], outcome[1]
    top = (tmp_path / "out" / "top.txt").read_text()
    assert "tracker.entry_gate.gate" in top and "entry_valid" in top, top


@pytest.mark.parametrize("instances, check_memory_mw, words", [
    ({name: value for name, value in INSTANCES.items() if "memory" not in name}, 5.0,
     "slow workload 10.000 mW against the check's 15.000 mW"),
    (INSTANCES, 5.2, "typical quarter 15.000 mW against the check's 15.200 mW"),
])
def test_power_breakdown_fails_rows_off_the_check(tmp_path, instances, check_memory_mw, words):
    outcome = breakdown(*write_breakdown(tmp_path, instances, check_memory_mw))
    assert_fail(outcome, "the rows do not add up to the power check's total")
    assert words in outcome[1], outcome[1]


def test_power_breakdown_passes_a_difference_under_one_percent(tmp_path):
    assert_pass(breakdown(*write_breakdown(tmp_path, check_memory_mw=5.1)))


def test_power_breakdown_fails_an_instance_without_a_row(tmp_path):
    instances = dict(INSTANCES, **{"spare_0_flop_0": ("", 0.0)})
    assert_fail(breakdown(*write_breakdown(tmp_path, instances)), "1 instances of the slow workload report have no row")


def test_power_breakdown_fails_a_dump_other_than_the_activity(tmp_path):
    checked, out = write_breakdown(tmp_path)
    cycles = out / "idle.cycles"
    cycles.write_text(cycles.read_text().replace("net _00003_ changes ", "net _00003_ changes 1"))
    assert_fail(breakdown(checked, out), "register outputs of the idle dump change other than")


def test_power_breakdown_fails_without_the_check(tmp_path):
    checked, out = write_breakdown(tmp_path)
    (checked / "typical" / "idle.power").unlink()
    assert_fail(breakdown(checked, out), "not run")

"""The release run plans each release's jobs from what it is built on and compares with, runs side by side only
within its slots and memory, and fails when a job fails, starting nothing that waits for it."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "release_run.py")

# the project's releases: name, the release built on, the releases whose extractions the checks read
RELEASES = ["1.1::", "1.2:1.1:1.1,1.2", "1.3:1.1:1.2,1.3", "1.4:1.3:1.3,1.4", "1.5:1.4:1.4,1.5", "1.6:1.1:"]

# a stand-in for make: it notes each target with its start and end, sleeps a little and fails on FAIL_TARGET
FAKE_MAKE = """
import os, sys, time
target = [word for word in sys.argv[1:] if not word.startswith('-') and '=' not in word][0]
with open(os.environ['FAKE_LOG'], 'a') as log:
    log.write(f"start {target} {' '.join(w for w in sys.argv[1:] if '=' in w)}\\n")
time.sleep(float(os.environ.get('FAKE_SLEEP', '0.3')))
with open(os.environ['FAKE_LOG'], 'a') as log:
    log.write(f"end {target}\\n")
sys.exit(1 if target == os.environ.get('FAIL_TARGET') else 0)
"""


def release_run(tmp_path, releases, cores=14, fail=None, memory="build=13,extract=6,signoff=12,checks=8,digests=1",
                limit=44):
    fake = tmp_path / "fake_make.py"
    fake.write_text(FAKE_MAKE)
    log = tmp_path / "make.log"
    env = dict(os.environ, FAKE_LOG=str(log))
    if fail:
        env["FAIL_TARGET"] = fail
    command = [sys.executable, SCRIPT, "run", "--make", f"{sys.executable} {fake}", "--cores", str(cores),
               "--releases", releases, "--memory", memory, "--memory-limit", str(limit),
               "--out", str(tmp_path / "out"), "--sample-seconds", "0.1"]
    for release in RELEASES:
        command += ["--release", release]
    outcome = subprocess.run(command, capture_output=True, text=True, env=env, timeout=300)
    events = log.read_text().splitlines() if log.exists() else []
    return outcome, events


def started(events):
    return [line.split()[1] for line in events if line.startswith("start ")]


def most_at_once(events):
    running = 0
    most = 0
    for line in events:
        running += 1 if line.startswith("start ") else -1
        most = max(most, running)
    return most


def test_one_release_builds_its_chain_and_extracts_what_it_compares(tmp_path):
    outcome, events = release_run(tmp_path, "1.5", cores=8)
    assert outcome.returncode == 0, outcome.stdout + outcome.stderr
    targets = started(events)
    assert [t for t in targets if t.startswith("release-build-")] == \
        ["release-build-1.1", "release-build-1.3", "release-build-1.4", "release-build-1.5"]
    assert sorted(t for t in targets if t.startswith("release-extract-")) == \
        ["release-extract-1.4", "release-extract-1.5"]
    assert [t for t in targets if t.startswith("release-signoff-")] == ["release-signoff-1.5"]
    assert "release-build-1.2" not in targets
    assert any("DIGEST_RELEASES=1.1 1.3 1.4 1.5" in line for line in events)
    # one slot at 8 cores: one job at a time, each given the 8 threads
    assert most_at_once(events) == 1
    assert all("NUM_CORES=8" in line for line in events if line.startswith("start "))
    assert targets.index("release-checks-1.5") > targets.index("release-extract-1.4")
    # the sign-off, which no extraction waits for, starts before the extractions
    assert targets.index("release-signoff-1.5") < targets.index("release-extract-1.4")


def test_compact_part_is_built_on_release_one_one_and_extracts_nothing(tmp_path):
    outcome, events = release_run(tmp_path, "1.6", cores=8)
    assert outcome.returncode == 0, outcome.stdout + outcome.stderr
    targets = started(events)
    assert [t for t in targets if t.startswith("release-build-")] == ["release-build-1.1", "release-build-1.6"]
    assert not [t for t in targets if t.startswith("release-extract-")]
    assert any("DIGEST_RELEASES=1.1 1.6" in line for line in events)


def test_every_release_runs_two_at_once_at_seven_threads(tmp_path):
    outcome, events = release_run(tmp_path, "1.1 1.2 1.3 1.4 1.5 1.6", cores=14)
    assert outcome.returncode == 0, outcome.stdout + outcome.stderr
    assert most_at_once(events) == 2
    assert all("NUM_CORES=7" in line for line in events if line.startswith("start "))
    targets = started(events)
    assert targets[0] == "release-build-1.1"
    assert len([t for t in targets if t.startswith("release-signoff-")]) == 6
    summary = (tmp_path / "out" / "summary.md").read_text()
    assert "24 of 24 jobs passed" in summary and "wall time" in summary and "peak memory" in summary


def test_memory_limit_keeps_jobs_apart(tmp_path):
    # every job may take 13 GiB, so under a limit of 20 they run one by one, although there are two slots
    outcome, events = release_run(tmp_path, "1.1 1.2", cores=14, limit=20,
                                  memory="build=13,extract=13,signoff=13,checks=13,digests=13")
    assert outcome.returncode == 0, outcome.stdout + outcome.stderr
    assert most_at_once(events) == 1


def test_failed_build_fails_the_run_and_starts_nothing_after_it(tmp_path):
    outcome, events = release_run(tmp_path, "1.4 1.5", cores=14, fail="release-build-1.3")
    assert outcome.returncode == 1
    targets = started(events)
    assert "release-build-1.4" not in targets and "release-signoff-1.5" not in targets
    assert "release run FAILED" in outcome.stdout and "not started" in outcome.stdout


def test_failed_check_fails_the_run(tmp_path):
    outcome, events = release_run(tmp_path, "1.1", cores=8, fail="release-checks-1.1")
    assert outcome.returncode == 1
    assert "FAILED with status 1: checks 1.1" in outcome.stdout


def test_unknown_release_and_missing_memory_figure_fail(tmp_path):
    outcome, _ = release_run(tmp_path, "1.9", cores=8)
    assert outcome.returncode != 0 and "no release 1.9" in outcome.stdout + outcome.stderr
    outcome, _ = release_run(tmp_path, "1.1", cores=8, memory="build=13,signoff=12")
    assert outcome.returncode != 0 and "no measured peak memory" in outcome.stdout + outcome.stderr

#!/usr/bin/env python3
"""The release run: every release's layout, its extraction, sign-off and checks, side by side where they can be.

Release 1.1's layout comes first; the chains of releases built on it (each release after its parent) then run
side by side with the sign-offs. Jobs take slots: a run with CORES cores has CORES // 7 slots (at least one), each
sign-off runs with CORES // slots threads, and the layout stages keep their own pinned thread count. A job starts
only when a slot is free and the memory that the running jobs may take, by the measured peaks given with
--memory, stays under --memory-limit. Every job is a make target of the project's Makefile:

    release-build-R     release R's layout and hand-off views (the parent's first)
    release-extract-R   release R's sign-off parasitics, extracted into a folder of their own
    release-signoff-R   release R's sign-off configuration
    release-checks-R    the project's checks on release R's layout
    check-digests       every built release against its committed digests

The run writes each job's log and a summary (start, end, peak memory of the job and of the whole run, and what
ran beside each job) into --out, and exits 1 when any job failed or could not start because one before it failed.

    release_run.py run --make make --cores 14 --releases "1.1 1.2" --release 1.1:: --release 1.2:1.1:1.1,1.2 ...
    release_run.py measure --out FILE -- COMMAND...   peak memory of one command and its children
"""

import argparse
import os
import shlex
import subprocess
import sys
import time

PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def process_tree_kb(root_pids):
    """Resident memory in kB of the given processes and all their descendants, read from /proc."""
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as statm:
                resident_pages = int(statm.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        pid = int(entry)
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = resident_pages * PAGE_KB
    totals = {}
    for root in root_pids:
        seen = set()
        stack = [root]
        while stack:
            pid = stack.pop()
            if pid in seen:
                continue
            seen.add(pid)
            stack.extend(children.get(pid, []))
        totals[root] = sum(rss.get(pid, 0) for pid in seen)
    return totals


def gib(kb):
    return kb / (1024.0 * 1024.0)


def clock(seconds):
    return time.strftime("%H:%M:%S", time.localtime(seconds))


def minutes(seconds):
    return f"{seconds / 60.0:.1f}"


class Job:
    def __init__(self, name, kind, target, after, variables=()):
        self.name = name
        self.kind = kind
        self.target = target
        self.after = list(after)
        self.variables = list(variables)
        self.process = None
        self.log = None
        self.start = None
        self.end = None
        self.status = None      # 0 passed, a make status, or 'not started'
        self.peak_kb = 0
        self.beside = set()


def parse_releases(specs):
    """--release R:PARENT:EXTRACTS, e.g. 1.4:1.3:1.3,1.4, where EXTRACTS are the releases whose extracted
    parasitics release R's checks read."""
    releases = {}
    order = []
    for spec in specs:
        parts = spec.split(":")
        if len(parts) != 3 or not parts[0]:
            raise SystemExit(f"release_run: cannot read --release {spec!r} (want R:PARENT:EXTRACTS)")
        name, parent, extracts = parts
        releases[name] = (parent or None, [e for e in extracts.split(",") if e])
        order.append(name)
    for name, (parent, extracts) in releases.items():
        for other in ([parent] if parent else []) + extracts:
            if other not in releases:
                raise SystemExit(f"release_run: release {name} names release {other}, which is not given")
    return releases, order


def plan(releases, order, selected):
    """The jobs of a run that signs off the selected releases, in the order of their priority."""
    for name in selected:
        if name not in releases:
            raise SystemExit(f"release_run: no release {name} to sign off")
    built = []
    extracted = []

    def need_build(name):
        parent = releases[name][0]
        if parent:
            need_build(parent)
        if name not in built:
            built.append(name)

    for name in selected:
        need_build(name)
        for other in releases[name][1]:
            need_build(other)
            if other not in extracted:
                extracted.append(other)
    built.sort(key=order.index)
    extracted.sort(key=order.index)
    jobs = []
    # builds first, since every other job waits for one; then the sign-offs, the longest jobs, and only then the
    # extractions, which no sign-off waits for, so that the first sign-off starts as soon as its layout is built;
    # the checks last, each after its sign-off and the extractions that it reads, all in release order
    for name in built:
        parent = releases[name][0]
        jobs.append(Job(f"build {name}", "build", f"release-build-{name}", [f"build {parent}"] if parent else []))
    jobs.append(Job("digests", "digests", "check-digests", [f"build {name}" for name in built],
                    [f"DIGEST_RELEASES={' '.join(built)}"]))
    for name in sorted(selected, key=order.index):
        jobs.append(Job(f"signoff {name}", "signoff", f"release-signoff-{name}", [f"build {name}"]))
    for name in extracted:
        jobs.append(Job(f"extract {name}", "extract", f"release-extract-{name}", [f"build {name}"]))
    for name in sorted(selected, key=order.index):
        after = [f"signoff {name}"] + [f"extract {other}" for other in releases[name][1]]
        jobs.append(Job(f"checks {name}", "checks", f"release-checks-{name}", after))
    return jobs


def parse_memory(text):
    memory = {}
    for item in text.split(","):
        kind, _, value = item.partition("=")
        try:
            memory[kind.strip()] = float(value)
        except ValueError:
            raise SystemExit(f"release_run: cannot read --memory item {item!r} (want KIND=GiB)")
    return memory


def run(args):
    releases, order = parse_releases(args.release)
    selected = args.releases.split()
    if not selected:
        raise SystemExit("release_run: no release to sign off")
    jobs = plan(releases, order, selected)
    memory = parse_memory(args.memory)
    for job in jobs:
        if job.kind not in memory:
            raise SystemExit(f"release_run: no measured peak memory for {job.kind} jobs (--memory)")
        if memory[job.kind] > args.memory_limit:
            raise SystemExit(f"release_run: a {job.kind} job may take {memory[job.kind]} GiB, over the limit")
    slots = max(1, args.cores // 7)
    threads = max(1, args.cores // slots)
    os.makedirs(args.out, exist_ok=True)
    print(f"release run: releases {' '.join(selected)}; {len(jobs)} jobs; {args.cores} cores as {slots} slot(s) of "
          f"{threads} threads; memory limit {args.memory_limit} GiB", flush=True)
    by_name = {job.name: job for job in jobs}
    started = time.time()
    run_peak_kb = 0
    running = []
    while True:
        # a job whose predecessor failed cannot start
        for job in jobs:
            if job.status is None and job.process is None:
                if any(by_name[a].status not in (None, 0) for a in job.after):
                    job.status = "not started"
                    print(f"{clock(time.time())} not started: {job.name}, since a job before it failed", flush=True)
        waiting = [job for job in jobs if job.status is None and job.process is None
                   and all(by_name[a].status == 0 for a in job.after)]
        for job in waiting:
            if len(running) >= slots:
                break
            committed = sum(memory[other.kind] for other in running)
            if running and committed + memory[job.kind] > args.memory_limit:
                continue
            command = shlex.split(args.make) + ["--no-print-directory", job.target, f"NUM_CORES={threads}"] \
                + job.variables
            job.log = os.path.join(args.out, job.name.replace(" ", "_") + ".log")
            job.start = time.time()
            with open(job.log, "w") as log:
                log.write("$ " + " ".join(shlex.quote(word) for word in command) + "\n")
                log.flush()
                job.process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
            for other in running:
                other.beside.add(job.name)
                job.beside.add(other.name)
            running.append(job)
            print(f"{clock(job.start)} start: {job.name} ({job.target}), beside: "
                  f"{', '.join(other.name for other in running if other is not job) or 'nothing'}", flush=True)
        if not running:
            break
        time.sleep(args.sample_seconds)
        sizes = process_tree_kb([job.process.pid for job in running])
        run_peak_kb = max(run_peak_kb, sum(sizes.values()))
        for job in list(running):
            job.peak_kb = max(job.peak_kb, sizes.get(job.process.pid, 0))
            status = job.process.poll()
            if status is None:
                continue
            job.end = time.time()
            job.status = status
            running.remove(job)
            verdict = "passed" if status == 0 else f"FAILED with status {status}"
            print(f"{clock(job.end)} {verdict}: {job.name} after {minutes(job.end - job.start)} min, "
                  f"peak {gib(job.peak_kb):.1f} GiB; log {job.log}", flush=True)
    ended = time.time()
    failed = [job for job in jobs if job.status != 0]
    lines = [f"release run of releases {' '.join(selected)}: {len(jobs) - len(failed)} of {len(jobs)} jobs passed",
             f"cores {args.cores}: {slots} slot(s) of {threads} threads; memory limit {args.memory_limit} GiB",
             f"started {clock(started)}, ended {clock(ended)}, wall time {minutes(ended - started)} min",
             f"peak memory of the whole run {gib(run_peak_kb):.1f} GiB (resident, all jobs together)",
             "",
             "| job | start | end | minutes | peak GiB | status | beside |",
             "| --- | --- | --- | --- | --- | --- | --- |"]
    for job in jobs:
        if job.start is None:
            lines.append(f"| {job.name} | - | - | - | - | {job.status} | - |")
            continue
        status = "passed" if job.status == 0 else f"failed ({job.status})"
        lines.append(f"| {job.name} | {clock(job.start)} | {clock(job.end)} | {minutes(job.end - job.start)} | "
                     f"{gib(job.peak_kb):.1f} | {status} | {', '.join(sorted(job.beside)) or '-'} |")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.md"), "w") as out:
        out.write(summary)
    print(summary, end="", flush=True)
    if failed:
        print(f"release run FAILED: {', '.join(job.name for job in failed)}", flush=True)
        return 1
    print("release run passed", flush=True)
    return 0


def measure(args):
    if not args.command:
        raise SystemExit("release_run: no command to measure")
    started = time.time()
    process = subprocess.Popen(args.command)
    peak_kb = 0
    while process.poll() is None:
        peak_kb = max(peak_kb, process_tree_kb([process.pid]).get(process.pid, 0))
        time.sleep(args.sample_seconds)
    ended = time.time()
    line = (f"peak memory {gib(peak_kb):.2f} GiB, {minutes(ended - started)} min, status {process.returncode}: "
            f"{' '.join(shlex.quote(word) for word in args.command)}\n")
    with open(args.out, "w") as out:
        out.write(line)
    print(line, end="")
    return process.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command_name", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--make", required=True)
    run_parser.add_argument("--cores", type=int, required=True)
    run_parser.add_argument("--releases", required=True, help="the releases to sign off")
    run_parser.add_argument("--release", action="append", default=[], help="R:PARENT:EXTRACTS, for every release")
    run_parser.add_argument("--memory", required=True, help="measured peak GiB by kind, e.g. build=9,signoff=9")
    run_parser.add_argument("--memory-limit", type=float, required=True, help="GiB that the jobs may take at once")
    run_parser.add_argument("--out", required=True)
    run_parser.add_argument("--sample-seconds", type=float, default=2.0, help="how often memory is read")
    measure_parser = commands.add_parser("measure")
    measure_parser.add_argument("--out", required=True)
    measure_parser.add_argument("--sample-seconds", type=float, default=2.0, help="how often memory is read")
    measure_parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command_name == "measure":
        if args.command and args.command[0] == "--":
            args.command = args.command[1:]
        return measure(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Run the steps of continuous integration side by side, each as one or more make targets, and count them."""

import argparse
import os
import queue
import shlex
import subprocess
import sys
import threading
import time

TAIL = 20


def minutes(seconds):
    return "%d:%02d" % divmod(round(seconds), 60)


class Step:
    def __init__(self, name, targets, after, threads, memory, expected):
        self.name = name
        self.targets = targets
        self.after = after
        self.threads = threads
        self.memory = memory
        self.expected = expected
        self.log = None
        self.start = None
        self.end = None
        self.status = None


def read_steps(text, thread_counts):
    """One step a line: name, targets, the steps that it waits for (or -), threads, GiB and expected minutes."""
    steps = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 6:
            raise SystemExit("ci_steps: step line %d has %d fields, not 6: %s" % (number, len(words), line.strip()))
        name, targets, after, threads, memory, expected = words
        try:
            threads = max(thread_counts[word] if word in thread_counts else int(word) for word in threads.split(","))
            memory, expected = float(memory), float(expected)
        except ValueError:
            raise SystemExit("ci_steps: cannot read the threads, memory or minutes of step line %d: %s"
                             % (number, line.strip()))
        if name in steps:
            raise SystemExit("ci_steps: step %s is given twice" % name)
        steps[name] = Step(name, targets.split(","), [] if after == "-" else after.split(","), threads, memory,
                           expected)
    if not steps:
        raise SystemExit("ci_steps: no steps given")
    for step in steps.values():
        for other in step.after:
            if other not in steps:
                raise SystemExit("ci_steps: step %s waits for %s, which is not a step" % (step.name, other))
    return steps


def remaining_paths(steps):
    """Expected minutes from each step's start to the end of the longest chain of steps that wait for it."""
    followers = {name: [] for name in steps}
    for step in steps.values():
        for other in step.after:
            followers[other].append(step.name)
    paths = {}

    def path(name, chain):
        if name in chain:
            raise SystemExit("ci_steps: steps wait for each other in a loop: %s" % " ".join(chain + [name]))
        if name not in paths:
            paths[name] = steps[name].expected + max((path(other, chain + [name]) for other in followers[name]),
                                                     default=0)
        return paths[name]

    for name in steps:
        path(name, [])
    return paths


def available_gib():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1048576.0
    raise SystemExit("ci_steps: /proc/meminfo gives no MemAvailable")


def fits(step, running, cores):
    # A step alone always starts, so that one wider than the machine still runs. Running steps are counted at their
    # full memory on top of what they already hold, since they may not have reached their peak yet.
    if not running:
        return True
    threads = step.threads + sum(other.threads for other in running)
    memory = step.memory + sum(other.memory for other in running)
    return threads <= cores and memory <= available_gib()


def run_step(step, make, finished):
    # the project's checks give their simulations and proofs the threads in CHECK_THREADS
    environment = dict(os.environ, CHECK_THREADS=str(step.threads))
    statuses = []
    with open(step.log, "w") as out:
        # every target of a step runs, so that a failed one still leaves the others' results in the log
        for target in step.targets:
            command = shlex.split(make) + ["--no-print-directory", target]
            out.write("$ %s\n" % " ".join(command))
            out.flush()
            statuses.append(subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment).returncode)
    finished.put((step, 1 if any(statuses) else 0, time.monotonic()))


def report(step, steps, started):
    line = "%s  %-12s %6s  started %s" % ("FAIL" if step.status else "PASS", step.name,
                                          minutes(step.end - step.start), minutes(step.start - started))
    failed_before = [other for other in step.after if steps[other].status]
    if step.status:
        line += "  " + step.log
    if failed_before:
        line += "  (after failed %s)" % ", ".join(failed_before)
    print(line)
    if step.status:
        with open(step.log) as text:
            for tail in text.read().splitlines()[-TAIL:]:
                print("      | " + tail)
    sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("--cores", type=int, required=True, help="threads of a step given as 'cores'")
    parser.add_argument("--layout-threads", type=int, required=True, help="threads of a step given as 'layout'")
    parser.add_argument("--steps", required=True, help="the table of steps, one a line")
    arguments = parser.parse_args()

    steps = read_steps(arguments.steps, {"cores": arguments.cores, "layout": arguments.layout_threads})
    paths = remaining_paths(steps)
    machine_cores = len(os.sched_getaffinity(0))
    os.makedirs(arguments.logs, exist_ok=True)
    summary = os.path.join(arguments.logs, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)

    # ready steps start longest remaining path first, and a later one fills the cores that an earlier one leaves
    waiting = sorted(steps.values(), key=lambda step: -paths[step.name])
    running = []
    finished = queue.Queue()
    started = time.monotonic()
    while waiting or running:
        for step in list(waiting):
            if all(steps[other].status is not None for other in step.after) and fits(step, running, machine_cores):
                waiting.remove(step)
                running.append(step)
                step.log = os.path.join(arguments.logs, step.name + ".log")
                step.start = time.monotonic()
                threading.Thread(target=run_step, args=(step, arguments.make, finished), daemon=True).start()
        step, step.status, step.end = finished.get()
        running.remove(step)
        report(step, steps, started)

    print("total %s on %d cores" % (minutes(time.monotonic() - started), machine_cores))
    failed = sum(1 for step in steps.values() if step.status)
    count = "%d passed, %d failed" % (len(steps) - failed, failed)
    print(count)
    with open(summary, "w") as out:
        out.write(count + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Run the steps of continuous integration, each as one or more make targets, and count them."""

import argparse
import os
import shlex
import subprocess
import sys
import time

TAIL = 20


def minutes(seconds):
    return "%d:%02d" % divmod(round(seconds), 60)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("steps", nargs="+", help="NAME:TARGET[,TARGET...]")
    arguments = parser.parse_args()

    os.makedirs(arguments.logs, exist_ok=True)
    summary = os.path.join(arguments.logs, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)
    passed, failed = 0, 0
    started = time.monotonic()
    for step in arguments.steps:
        name, _, targets = step.partition(":")
        log = os.path.join(arguments.logs, name + ".log")
        begin = time.monotonic()
        statuses = []
        with open(log, "w") as out:
            # every target of a step runs, so that a failed one still leaves the others' results in the log
            for target in targets.split(","):
                command = shlex.split(arguments.make) + ["--no-print-directory", target]
                out.write("$ %s\n" % " ".join(command))
                out.flush()
                statuses.append(subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode)
        elapsed = minutes(time.monotonic() - begin)
        if any(statuses):
            failed += 1
            print("FAIL  %-12s %6s  %s" % (name, elapsed, log))
            with open(log) as text:
                for line in text.read().splitlines()[-TAIL:]:
                    print("      | " + line)
        else:
            passed += 1
            print("PASS  %-12s %6s" % (name, elapsed))
        sys.stdout.flush()

    print("total %s" % minutes(time.monotonic() - started))
    count = "%d passed, %d failed" % (passed, failed)
    print(count)
    with open(summary, "w") as out:
        out.write(count + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

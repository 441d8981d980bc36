import subprocess
import sys


def passed(name, figure):
    print(f"PASS {name}: {figure}")
    sys.exit(0)


def fail(name, figure, limit):
    print(f"FAIL {name}: {figure} ({limit})")
    sys.exit(1)


def run_logged(command, log, environment=None):
    try:
        with open(log, "w") as out:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
    except OSError as error:
        with open(log, "a") as out:
            out.write(f"{error}\n")
        return 127

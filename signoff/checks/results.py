"""Result lines of the project's own checks."""

import subprocess
import sys


class CheckError(Exception):
    """A check that cannot run, or that failed."""


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def run_check(name, body):
    """Runs body(), which returns a list of failures, and ends with the CHECK line and its exit code."""
    try:
        failures = body()
    except (CheckError, OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        failures = [str(error)]
    if failures:
        print(f"CHECK FAIL {name}: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print(f"CHECK PASS {name}", flush=True)
    sys.exit(0)

#!/usr/bin/env python3
# ============================================================================
# check_constraints_log.py : constraints that match nothing, read from logs
# ============================================================================
"""Fail on a constraint that matches nothing or does nothing.

Reads the logs of flow stages that applied the constraints.  Each log must
exist and hold a line that shows the constraints were applied (--applied);
every line that reports an object not found or a command that does nothing
(--miss) is printed and fails the check.  The message patterns are the
tools' own and are passed in by the make include of the tools.

    check_constraints_log.py --applied REGEX --miss REGEX LOG [LOG ...]
"""

import argparse
import re
import sys


def check(path, applied, misses):
    """Returns the problems of one log, as lines to print."""
    try:
        with open(path, encoding="utf-8", errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        return [f"{path}: cannot be read ({error.strerror})"]
    problems = []
    if not any(applied.search(line) for line in lines):
        problems.append(f"{path}: no line shows the constraints applied")
    for number, line in enumerate(lines, 1):
        if any(miss.search(line) for miss in misses):
            problems.append(f"{path}:{number}: {line.strip()}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--applied", required=True,
                        help="pattern of a line that shows the constraints applied")
    parser.add_argument("--miss", action="append", required=True,
                        help="pattern of an unmatched object or an empty command (repeatable)")
    parser.add_argument("logs", nargs="+", help="logs of stages that read the constraints")
    options = parser.parse_args()

    try:
        applied = re.compile(options.applied)
        misses = [re.compile(pattern) for pattern in options.miss]
    except re.error as error:
        print(f"constraints: bad pattern ({error})")
        return 1

    problems = []
    for path in options.logs:
        problems += check(path, applied, misses)
    for problem in problems:
        print(f"miss: {problem}")
    print(f"constraints: {len(options.logs)} logs, {len(problems)} misses")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

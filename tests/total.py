#!/usr/bin/env python3
"""Add up the result lines of the check logs and print one closing line."""

import re
import sys

RESULT = re.compile(r"^(?:[\w .-]+: )?(\d+) passed, (\d+) failed\b")
PYTEST = re.compile(r"^(?:(\d+) failed, )?(\d+) passed(?:, \d+ \w+)* in [\d.]+s")


def result_of(path):
    """Passed and failed counts of a log: its last result line."""
    found = None
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.strip().strip("=").strip()
            match = RESULT.match(line)
            if match:
                found = (int(match.group(1)), int(match.group(2)))
                continue
            match = PYTEST.match(line)
            if match:
                found = (int(match.group(2)), int(match.group(1) or 0))
    return found


def main(paths):
    if not paths:
        print("total: no logs given")
        return 1
    passed = failed = 0
    for path in paths:
        try:
            result = result_of(path)
        except OSError as error:
            print(f"{path}: missing ({error.strerror})")
            failed += 1
            continue
        if result is None:
            print(f"{path}: no result line")
            failed += 1
            continue
        print(f"{path}: {result[0]} passed, {result[1]} failed")
        passed += result[0]
        failed += result[1]
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

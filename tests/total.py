#!/usr/bin/env python3
"""Add up the result lines of the check logs and print one closing line."""

import re
import sys

RESULT = re.compile(r"^(?:[\w .-]+: )?(\d+) passed, (\d+) failed\b")
PYTEST = re.compile(r"^((?:\d+ [\w-]+, )*\d+ [\w-]+) in [\d.]+s\b")


def pytest_counts(summary):
    """Passed and failed counts of a pytest summary. Every outcome other
    than passed, an error, a skip or a warning among them, counts as failed."""
    passed = failed = 0
    others = []
    for item in summary.split(", "):
        count, outcome = item.split(" ", 1)
        if outcome == "passed":
            passed += int(count)
        elif outcome == "failed":
            failed += int(count)
        else:
            failed += int(count)
            others.append(item)
    return passed, failed, others


def result_of(path):
    """Passed and failed counts of a log from its last result line, and the
    outcomes in it that count as failed."""
    found = None
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.strip().strip("=").strip()
            match = RESULT.match(line)
            if match:
                found = (int(match.group(1)), int(match.group(2)), [])
                continue
            match = PYTEST.match(line)
            if match:
                found = pytest_counts(match.group(1))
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
        note = f" ({', '.join(result[2])} counted as failed)" if result[2] else ""
        print(f"{path}: {result[0]} passed, {result[1]} failed{note}")
        passed += result[0]
        failed += result[1]
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

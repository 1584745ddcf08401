"""Closing line and exit status of the test command."""

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
TOTAL = ROOT / "tests" / "total.py"
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")
TIMEOUT = 60


def closing_line(output):
    """Passed and failed counts of the last closing line in the output."""
    for line in reversed(output.splitlines()):
        match = CLOSING.match(line.strip())
        if match:
            return int(match.group(1)), int(match.group(2))
    raise AssertionError(f"no closing line in:\n{output}")


def total(tmp_path, *logs):
    """Run total.py on logs with the given contents, None for a missing log."""
    paths = []
    for index, text in enumerate(logs):
        path = tmp_path / f"check{index}.log"
        if text is not None:
            path.write_text(text)
        paths.append(str(path))
    run = subprocess.run(["python3", str(TOTAL), *paths], cwd=ROOT, capture_output=True,
                         text=True, timeout=TIMEOUT)
    print(run.stdout, run.stderr)
    return run.returncode, closing_line(run.stdout)


def pytest_log(line):
    return f"....\n{line}\n"


# Pytest outcomes other than passed and failed
@pytest.mark.parametrize("line", [
    "4 passed, 1 error in 0.31s",
    "4 passed, 2 errors in 0.31s",
    "4 passed, 1 skipped in 0.2s",
    "4 passed, 1 xfailed in 0.2s",
    "4 passed, 1 xpassed in 0.2s",
    "4 passed, 3 deselected in 0.2s",
    "4 passed, 2 warnings in 0.2s",
    "4 passed, 1 warning in 0.2s",
    "4 passed, 1 rerun in 0.2s",
    "4 passed, 1 skipped, 2 warnings in 0.2s",
    "========== 4 passed, 1 error in 0.31s ==========",
    "1 error in 0.31s",
    "4 skipped in 0.02s",
])
def test_other_outcome_fails(tmp_path, line):
    status, (passed, failed) = total(tmp_path, pytest_log(line))
    assert status != 0
    assert failed >= 1


def test_other_outcome_fails_beside_clean_log(tmp_path):
    status, (passed, failed) = total(tmp_path, pytest_log("12 passed in 0.31s"),
                                     pytest_log("4 passed, 1 skipped in 0.2s"))
    assert status != 0
    assert failed >= 1


# Logs without a readable result line
@pytest.mark.parametrize("text", [
    "",
    "building\nSegmentation fault (core dumped)\n",
    "lint: passed\n",
    "no tests ran in 0.01s\n",
    "passed, failed\n",
    None,
], ids=["empty", "crash", "unparsed", "no-tests", "no-counts", "missing"])
def test_log_without_result_fails(tmp_path, text):
    status, (passed, failed) = total(tmp_path, pytest_log("12 passed in 0.31s"), text)
    assert status != 0
    assert (passed, failed) == (12, 1)


def test_no_logs_fails():
    run = subprocess.run(["python3", str(TOTAL)], cwd=ROOT, capture_output=True, text=True,
                         timeout=TIMEOUT)
    assert run.returncode != 0


# Passed and failed counts only
@pytest.mark.parametrize("logs, expected", [
    ([pytest_log("12 passed in 0.31s")], (12, 0)),
    ([pytest_log("12 passed in 75.32s (0:01:15)")], (12, 0)),
    ([pytest_log("========== 12 passed in 0.31s ==========")], (12, 0)),
    ([pytest_log("1 failed, 3 passed in 0.5s")], (3, 1)),
    (["lint: 2 passed, 0 failed\n"], (2, 0)),
    (["unit regs: 0 passed, 1 failed\n"], (0, 1)),
    (["commit: 34 passed, 0 failed\n"], (34, 0)),
    (["7 passed, 0 failed\n"], (7, 0)),
    ([pytest_log("12 passed in 0.31s"), "lint: 2 passed, 0 failed\n",
      "unit capture: 1 passed, 0 failed\n"], (15, 0)),
    ([pytest_log("1 failed, 3 passed in 0.5s"), "lint: 2 passed, 0 failed\n"], (5, 1)),
], ids=["pytest", "pytest-long", "pytest-banner", "pytest-failed", "result", "result-failed",
        "scenario", "bare", "sum", "sum-failed"])
def test_counts_add_up(tmp_path, logs, expected):
    status, counts = total(tmp_path, *logs)
    assert counts == expected
    assert (status == 0) == (expected[1] == 0)


# Fake checks for the test target
FAKE_CHECKS = """\
ifndef fake_checks_read
fake_checks_read := 1

# The test target's own make call is not given our -f, so pass this file on.
export MAKEFILES := {path}

$(LOGS)/fake-pass.log:
\techo "fake pass: 1 passed, 0 failed" > $@

$(LOGS)/fake-fail.log:
\techo "fake fail: 1 passed, 0 failed" > $@; exit 1
endif
"""


def make_test(tmp_path, checks):
    extra = tmp_path / "fake_checks.mk"
    extra.write_text(FAKE_CHECKS.format(path=extra))
    logs = tmp_path / "logs"

    # Keep the make flags of a calling make out of ours
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES", "MAKEOVERRIDES")}

    run = subprocess.run(["make", "-f", "Makefile", "-f", str(extra), "test",
                          f"LOGS={logs}", f"CHECK_LOGS={' '.join(checks)}",
                          f"BUILD={tmp_path / 'build'}", "JOBS=1"],
                         cwd=ROOT, env=environment, capture_output=True, text=True, timeout=TIMEOUT)
    print(run.stdout, run.stderr)
    return run, logs


def test_clean_run_passes(tmp_path):
    run, logs = make_test(tmp_path, ["fake-pass"])
    assert run.returncode == 0
    assert closing_line(run.stdout) == (1, 0)


@pytest.mark.parametrize("checks", [["fake-fail"], ["fake-pass", "fake-fail"]],
                         ids=["alone", "beside-pass"])
def test_failed_command_fails(tmp_path, checks):
    run, logs = make_test(tmp_path, checks)
    assert "1 passed, 0 failed" in (logs / "fake-fail.log").read_text()
    assert run.returncode != 0

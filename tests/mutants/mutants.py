#!/usr/bin/env python3
"""Planted faults: draw them into the table, or run the checks against each."""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLE = os.path.join(REPO, "tests", "mutants", "table.csv")
FIELDS = ["id", "file", "anchor", "operator", "check"]

# Fixed operator list. Each takes a line and returns the faulty line, or None
# where it does not apply.
def swap_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def swap_logic(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def swap_sum(line):
    match = re.search(r"(?<=\w|\)) \+ (?=\w|\()", line)
    if match:
        return line[:match.start()] + " - " + line[match.end():]
    match = re.search(r"(?<=\w|\)) - (?=\w|\()", line)
    if match:
        return line[:match.start()] + " + " + line[match.end():]
    return None


def bump_constant(line):
    match = re.search(r"(\d+'d)(\d+)", line)
    if match:
        value = int(match.group(2)) + 1
        return line[:match.start()] + match.group(1) + str(value) + line[match.end():]
    return None


def invert_condition(line):
    match = re.search(r"\bif \((.*)\)\s*(begin)?\s*$", line)
    if match:
        return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]
    return None


def scale_frequency(line):
    match = re.search(r"FREQUENCY (PORT|NET) \"?[\w\[\]]+\"? ([\d.]+) MHz", line)
    if match:
        value = float(match.group(2)) / 2
        return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]
    return None


def swap_standard(line):
    if "LVCMOS18" in line:
        return line.replace("LVCMOS18", "LVCMOS33")
    if "LVCMOS33" in line:
        return line.replace("LVCMOS33", "LVCMOS18")
    return None


RTL_OPERATORS = {
    "swap-equality": swap_equality,
    "swap-logic": swap_logic,
    "swap-sum": swap_sum,
    "bump-constant": bump_constant,
    "invert-condition": invert_condition,
}
CONSTRAINT_OPERATORS = {
    "scale-frequency": scale_frequency,
    "swap-standard": swap_standard,
}
OPERATORS = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS}

# Where faults are drawn and which check must catch them
RTL_FILES = ["rtl/scl_capture.v", "rtl/scl_stripe.v", "rtl/scl_sequencer.v",
             "rtl/scl_scheduler.v", "rtl/scl_engine.v", "rtl/scl_engine_lane.v",
             "rtl/scl_bandbuf.v", "rtl/scl_port.v", "rtl/scl_flywheel.v",
             "rtl/scl_regs.v", "rtl/scl_spi.v", "rtl/scl_channel.v"]
CONSTRAINT_FILES = ["constraints/scl.lpf"]
CHECKS = {"rtl": "make tb-run-commit", "constraints": "make lpf-check"}


def candidate(line):
    text = line.strip()
    return text and not text.startswith("//") and not text.startswith("#")


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted faults, drawn by tests/mutants/mutants.py draw; rows are only added.\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_table_rows():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines))


def draw(args):
    rows = read_table_rows()
    rng = random.Random(args.seed)
    kinds = ["constraints"] * args.constraints + ["rtl"] * args.rtl
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    for kind in kinds:
        files = RTL_FILES if kind == "rtl" else CONSTRAINT_FILES
        operators = RTL_OPERATORS if kind == "rtl" else CONSTRAINT_OPERATORS
        for _ in range(1000):
            path = rng.choice(files)
            with open(os.path.join(REPO, path)) as handle:
                lines = handle.read().splitlines()
            index = rng.randrange(len(lines))
            line = lines[index]
            if not candidate(line) or lines.count(line) != 1:
                continue
            name = rng.choice(sorted(operators))
            if operators[name](line) is None:
                continue
            if any(row["file"] == path and row["anchor"] == line.strip() for row in rows):
                continue
            rows.append({"id": f"M{next_id}", "file": path, "anchor": line.strip(),
                         "operator": name, "check": CHECKS[kind]})
            print(f"M{next_id}: {path}:{index + 1} {name}")
            next_id += 1
            break
        else:
            sys.exit(f"mutants: no line found for a {kind} fault")
    write_table(rows)


def locate(row):
    path = os.path.join(REPO, row["file"])
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: anchor found {len(hits)} times in {row['file']}")
    return lines, hits[0]


def run(args):
    rows = read_table_rows()
    if not rows:
        sys.exit("mutants: the table is empty")
    selected = [row for row in rows if not args.only or row["id"] in args.only]
    caught = missed = 0
    for row in selected:
        folder = os.path.join(args.build, row["id"])
        if os.path.exists(folder):
            shutil.rmtree(folder)
        shutil.copytree(REPO, folder, ignore=shutil.ignore_patterns("build", ".git", "__pycache__"),
                        symlinks=False)
        os.makedirs(os.path.join(folder, "build"), exist_ok=True)
        try:
            lines, index = locate(row)
        except RuntimeError as error:
            print(f"{row['id']}: cannot place the fault: {error}")
            missed += 1
            continue
        faulty = OPERATORS[row["operator"]](lines[index].rstrip("\n"))
        if faulty is None:
            print(f"{row['id']}: operator {row['operator']} no longer applies")
            missed += 1
            continue
        lines[index] = faulty + "\n"
        with open(os.path.join(folder, row["file"]), "w") as handle:
            handle.writelines(lines)
        log = os.path.join(args.build, row["id"] + ".log")
        with open(log, "w") as handle:
            result = subprocess.run(row["check"].split() + ["BUILD=build"], cwd=folder,
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        if result.returncode != 0:
            print(f"{row['id']}: caught by {row['check']} ({row['file']}, {row['operator']})")
            caught += 1
        else:
            print(f"{row['id']}: MISSED by {row['check']} ({row['file']}, {row['operator']}), log {log}")
            missed += 1
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw", help="add rows to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=2)
    drawing.add_argument("--constraints", type=int, default=1)
    running = sub.add_parser("run", help="run each row's check on a faulty copy")
    running.add_argument("--build", default=os.path.join(REPO, "build", "mutants"))
    running.add_argument("--only", nargs="*")
    running.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    os.makedirs(args.build, exist_ok=True)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())

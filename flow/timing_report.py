#!/usr/bin/env python3
"""Fmax per clock and worst paths from nextpnr report files."""

import argparse
import json
import sys
from pathlib import Path

# Clocks of scl_top and their targets in MHz
TARGETS = {
    "src0_clk": 148.5,
    "src1_clk": 148.5,
    "clk_eng": 90.0,
    "clk_pix": 74.25,
    "clk_reg": 27.0,
}


class ReportError(Exception):
    pass


def clock_name(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"{path}: {error}")
    for section in ("fmax", "critical_paths"):
        if section not in report:
            raise ReportError(f"{path}: no '{section}' section")

    fmax = {}
    for net, entry in report["fmax"].items():
        try:
            fmax[clock_name(net)] = (float(entry["achieved"]), float(entry["constraint"]))
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"{path}: unparsed fmax entry for {net}: {entry!r}")

    missing = [name for name in TARGETS if name not in fmax]
    if missing:
        raise ReportError(f"{path}: no Fmax for {', '.join(missing)}")
    problems = []
    for name, (_, constraint) in sorted(fmax.items()):
        if name not in TARGETS:
            problems.append(f"{path}: unexpected clock {name}")
        elif abs(constraint - TARGETS[name]) > 0.01:
            problems.append(f"{path}: {name} constrained to {constraint:.3f} MHz, target {TARGETS[name]} MHz")

    paths = []
    for entry in report["critical_paths"]:
        try:
            steps = entry["path"]
            delay = sum(float(step["delay"]) for step in steps)
            start = steps[0]["from"]["cell"] if steps else "?"
            end = steps[-1]["to"]["cell"] if steps else "?"
            paths.append((entry["from"], entry["to"], delay, len(steps), start, end))
        except (KeyError, TypeError, ValueError, IndexError):
            raise ReportError(f"{path}: unparsed critical path entry")
    return fmax, paths, problems


def meets(fmax):
    return all(achieved >= constraint for achieved, constraint in fmax.values())


def print_single(path, fmax, paths):
    print(f"{path}")
    print(f"{'clock':<10} {'target MHz':>10} {'Fmax MHz':>9} {'slack ns':>9}  result")
    for name in sorted(fmax):
        achieved, constraint = fmax[name]
        slack = 1000.0 / constraint - 1000.0 / achieved
        result = "met" if achieved >= constraint else "MISSED"
        print(f"{name:<10} {constraint:10.2f} {achieved:9.2f} {slack:9.3f}  {result}")
    print()
    print("worst paths")
    for start_clock, end_clock, delay, steps, start, end in sorted(paths, key=lambda p: -p[2])[:10]:
        print(f"{delay:7.2f} ns {steps:3d} steps  {clock_name(start_clock.split()[-1])} -> "
              f"{clock_name(end_clock.split()[-1])}  {start} -> {end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--seeds", action="store_true",
                        help="first report is the committed seed; it and one other must meet")
    args = parser.parse_args()

    results = []
    try:
        for path in args.reports:
            results.append(read_report(path))
    except ReportError as error:
        print(f"timing_report: {error}", file=sys.stderr)
        return 1

    problems = [problem for _, _, found in results for problem in found]
    if not args.seeds:
        status = 0
        for path, (fmax, paths, _) in zip(args.reports, results):
            print_single(path, fmax, paths)
            if not meets(fmax):
                status = 1
        if status:
            print("timing_report: a clock misses its target", file=sys.stderr)
        for problem in problems:
            print(f"timing_report: {problem}", file=sys.stderr)
        return 1 if status or problems else 0

    names = sorted(TARGETS)
    labels = [Path(path).parent.name or f"run {index}" for index, path in enumerate(args.reports)]
    print(f"{'clock':<10} {'target':>7} " + " ".join(f"{label:>9}" for label in labels))
    for name in names:
        cells = []
        for fmax, _, _ in results:
            achieved, constraint = fmax[name]
            cells.append(f"{achieved:8.2f}{'' if achieved >= constraint else '*'}".rjust(9))
        print(f"{name:<10} {TARGETS[name]:7.2f} " + " ".join(cells))
    print(f"* misses its target, {labels[0]} is the committed seed")

    committed = meets(results[0][0])
    others = sum(meets(fmax) for fmax, _, _ in results[1:])
    print(f"committed seed {'meets' if committed else 'misses'}, {others} of {len(results) - 1} others meet")
    for problem in problems:
        print(f"timing_report: {problem}", file=sys.stderr)
    if not committed or others == 0:
        print("timing_report: seed rule not met", file=sys.stderr)
        return 1
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

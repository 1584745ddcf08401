#!/usr/bin/env python3
"""Fail if the device utilisation in a nextpnr log overflows any resource."""

import re
import sys

LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%\s*$")


def read_utilisation(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("Info: Device utilisation:")
    except ValueError:
        raise ValueError(f"{path}: no device utilisation section")

    rows = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = LINE.match(line.replace("\t", " "))
        if not match:
            raise ValueError(f"{path}: unparsed utilisation line: {line!r}")
        rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if not rows:
        raise ValueError(f"{path}: empty device utilisation section")
    return rows


def main(argv):
    if len(argv) != 2:
        print("usage: check_utilization.py NEXTPNR_LOG", file=sys.stderr)
        return 2
    try:
        rows = read_utilisation(argv[1])
    except (OSError, ValueError) as error:
        print(f"check_utilization: {error}", file=sys.stderr)
        return 1

    over = []
    for name, used, available in rows:
        if used:
            print(f"{name:>14} {used:7d} / {available:7d}  {100.0 * used / available:5.1f}%")
        if used > available:
            over.append(name)
    if over:
        print(f"check_utilization: design does not fit: {', '.join(over)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

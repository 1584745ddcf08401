"""Line coverage total from a verilator_coverage annotate summary."""

import argparse
import re
import sys


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary")
    parser.add_argument("--min", type=float, default=90.0, help="required percentage")
    args = parser.parse_args(argv)

    with open(args.summary) as handle:
        text = handle.read()
    match = re.search(r"Total coverage \((\d+)/(\d+)\)", text)
    if not match:
        print(f"{args.summary}: no total coverage line")
        return 1
    covered, total = int(match.group(1)), int(match.group(2))
    if total == 0:
        print(f"{args.summary}: no coverage points")
        return 1
    percent = 100.0 * covered / total
    verdict = "meets" if percent >= args.min else "misses"
    print(f"line coverage of rtl/ {covered}/{total} = {percent:.1f}%, {verdict} the {args.min:g}% target")
    return 0 if percent >= args.min else 1


if __name__ == "__main__":
    sys.exit(main())

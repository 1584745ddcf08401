#!/usr/bin/env python3
"""Plant faults in a copy of the window load and check that the window test catches each."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SOURCE = "scl_window_load.v"

FAULTS = {
    # the whole width of a full-size source, whatever SRC_SIZE says
    "whole_width_1920": [
        ("win_width <= whole_row ? shadow_src_width : width;", "win_width <= whole_row ? 11'd1920 : width;"),
    ],
    "x0_kept_on_whole_width": [
        ("win_x0    <= whole_row ? 11'd0 : x0;", "win_x0    <= x0;"),
    ],
    "bit0_of_x0_kept": [
        ("wire [10:0] x0    = shadow_x0 & 11'h7fe;", "wire [10:0] x0    = shadow_x0;"),
    ],
    "zero_test_with_bit0": [
        ("whole_row <= width == 11'd0;", "whole_row <= shadow_width == 11'd0;"),
    ],
    "reset_to_zero_width": [
        ("win_width <= 11'd1920;", "win_width <= 11'd0;"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "window", "plant"))
    args = parser.parse_args()

    caught = 0
    for name, edits in FAULTS.items():
        work = os.path.join(args.build, name)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        text = open(os.path.join(ROOT, "rtl", SOURCE)).read()
        missing = [old for old, _ in edits if text.count(old) != 1]
        if missing:
            print("%-26s MISSED, pattern not found once: %r" % (name, missing[0][:60]))
            continue
        for old, new in edits:
            text = text.replace(old, new)
        path = os.path.join(work, SOURCE)
        open(path, "w").write(text)

        vvp = os.path.join(work, "tb.vvp")
        build = subprocess.run(["iverilog", "-g2005", "-o", vvp, "-s", "tb_window_load",
                                os.path.join(HERE, "tb_window_load.v"), path],
                               capture_output=True, text=True)
        if build.returncode:
            print("%-26s MISSED, does not build: %s" % (name, build.stderr.strip()[-300:]))
            continue
        run = subprocess.run(["vvp", "-n", vvp], capture_output=True, text=True, timeout=600)
        open(os.path.join(work, "test.log"), "w").write(run.stdout + run.stderr)

        totals = re.findall(r"^(\d+) passed, (\d+) failed$", run.stdout, re.M)
        first = [line for line in run.stdout.splitlines() if line.startswith("FAIL")][:1]
        if totals and int(totals[-1][1]) > 0:
            caught += 1
            print("%-26s caught, %s of %d checks failed, the first: %s" %
                  (name, totals[-1][1], int(totals[-1][0]) + int(totals[-1][1]), first[0] if first else "none"))
        else:
            last = (run.stdout + run.stderr).strip().splitlines()[-1:] or ["no output"]
            print("%-26s MISSED (%s)" % (name, last[0]))

    print("%d passed, %d failed" % (caught, len(FAULTS) - caught))
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())

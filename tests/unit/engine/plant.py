#!/usr/bin/env python3
"""Plant read-during-write faults in a copy of the engine memories and check that the engine test catches each."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SOURCES = ["scl_engine.v", "scl_engine_lane.v", "scl_engine_ram.v"]

FAULTS = {
    # A coefficient memory that gives the read port priority and drops the
    # write. Only words written before are dropped, so that the first load of
    # the tables, whose idle reads can meet a write, is not what fails. The
    # context store (36 bits) keeps its own behaviour in both faults.
    "write_lost_on_collision": [
        ("    if (wr_en)\n",
         "    if (wr_en && !(DATA_BITS != 36 && wr_addr === rd_addr && ^mem[wr_addr] !== 1'bx))\n"),
    ],
    # the undefined word of a collision also spoils the read after it
    "collision_spoils_next_read": [
        ("    rd_data <= mem[rd_addr];\n",
         "    collided <= DATA_BITS != 36 && wr_en && wr_addr == rd_addr;\n"
         "    rd_data <= collided ? ~mem[rd_addr] : mem[rd_addr];\n"),
        ("  always @(posedge clk) begin\n", "  reg collided = 1'b0;\n\n  always @(posedge clk) begin\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "engine", "plant"))
    args = parser.parse_args()

    caught = 0
    for name, edits in FAULTS.items():
        work = os.path.join(args.build, name)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        for source in SOURCES:
            shutil.copy(os.path.join(ROOT, "rtl", source), work)
        path = os.path.join(work, "scl_engine_ram.v")
        text = open(path).read()
        missing = [old for old, _ in edits if text.count(old) != 1]
        if missing:
            print("%-28s MISSED, pattern not found once: %r" % (name, missing[0][:60]))
            continue
        for old, new in edits:
            text = text.replace(old, new)
        open(path, "w").write(text)

        vvp = os.path.join(work, "tb.vvp")
        build = subprocess.run(["iverilog", "-g2005", "-o", vvp, os.path.join(HERE, "tb_scl_engine.v")] +
                               [os.path.join(work, source) for source in SOURCES],
                               capture_output=True, text=True)
        if build.returncode:
            print("%-28s MISSED, does not build: %s" % (name, build.stderr.strip()[-300:]))
            continue
        run = subprocess.run(["vvp", "-n", vvp, "+seed=1"], capture_output=True, text=True, timeout=1800)
        open(os.path.join(work, "test.log"), "w").write(run.stdout + run.stderr)

        totals = re.findall(r"^(\d+) passed, (\d+) failed$", run.stdout, re.M)
        first = [line for line in run.stdout.splitlines() if line.startswith("FAIL")][:1]
        if totals and int(totals[-1][1]) > 0:
            caught += 1
            print("%-28s caught, %s failed, the first: %s" % (name, totals[-1][1], first[0] if first else "none"))
        else:
            last = (run.stdout + run.stderr).strip().splitlines()[-1:] or ["no output"]
            print("%-28s MISSED (%s)" % (name, last[0]))

    print("%d passed, %d failed" % (caught, len(FAULTS) - caught))
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())

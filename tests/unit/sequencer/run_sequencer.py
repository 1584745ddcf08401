#!/usr/bin/env python3
"""Unit test of scl_sequencer and scl_scheduler against a reference of the
specification's tile, band and scheduler rules."""

import argparse
import bisect
import os
import shutil
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

SLOTS = [6, 4, 3, 2]
SLOT_BANKS = [[0, 1, 2, 3, 4, 5], [0, 1, 2, 3], [4, 5, 0], [1, 2]]
CTX_BASE = [0, 427, 747, 747]
DEPTH = [8, 6, 4, 4]
STRIPE_LAT = 8
RING = 10240


def s32(x):
    x &= 0xFFFFFFFF
    return x - (1 << 32) if x & 0x80000000 else x


def u32(x):
    return x & 0xFFFFFFFF


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def clamp(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


# cases

def rend(w, h, hs, hi, vs, vi, ll, x0=0, window=0):
    return dict(w=w, h=h, hs=hs, hi=hi, vs=vs, vi=vi, ll=ll, x0=x0, window=window)


def effective_window(case, x):
    """First column and width that the channel drives for a WINDOW register
    value. Bit 0 of both fields is dropped and a width of 0 is the whole row."""
    width = x["window"] & ~1
    if width == 0:
        return 0, case["src_w"]
    return x["x0"] & ~1, width


FRAMES_A = [
    # locked, kept, running, row cycles, drop at, drop mask
    (1, 1, 0b1111, 150, 0, 0),
    (1, 0, 0b1111, 40, 0, 0),
    (1, 1, 0b1011, 60, 0, 0),
    (0, 1, 0b1111, 40, 0, 0),
    (1, 1, 0b1111, 20, 9000, 0b0010),
    (1, 1, 0b1111, 10, 0, 0),
]

CASES = {
    "small": dict(
        src_w=192, src_h=108, coef_bank=0b0101, start_count=4000,
        rends=[
            rend(128, 72, 98304 + 517, 16384 - 9000, 98304 + 211, 16384 + 3001, 1650),
            rend(96, 54, 131072 - 333, 32768 + 1234, 131072 + 701, 32768 - 4321, 2200),
            rend(64, 36, 196608 + 1111, 65536 - 20000, 196608 - 9000, 65536 + 777, 3300),
            rend(48, 27, 262144 - 2000, 98304 + 555, 262144 + 1000, 98304 - 30000, 4400),
        ],
        frames=FRAMES_A, frame_cycles=42000, row_delay=30, play_start=3000,
        play_period=[480, 640, 960, 1280]),
    "edges": dict(
        src_w=200, src_h=120, coef_bank=0b1010, start_count=95,
        rends=[
            rend(130, 77, 98304, -20000, 101581, 5000, 1650),
            rend(98, 58, 133693, 40000, 134349, 471859, 2200),
            rend(70, 40, 190054, -70000, 174763, 32768, 3300),
            rend(46, 28, 278528, 300000, 278528, -111411, 4400),
        ],
        frames=[(1, 1, 0b1111, 100, 0, 0), (1, 1, 0b0111, 12, 0, 0)],
        frame_cycles=46000, row_delay=10, play_start=2000,
        play_period=[500, 700, 1000, 1400]),
    # Windows from column 0, ending at the right edge, 22 pixels wide and at
    # W = 0 with a stray X0, which must give the whole row
    "windows": dict(
        src_w=200, src_h=108, coef_bank=0b0110, start_count=4050,
        rends=[
            rend(106, 72, 98304 + 411, 16384 - 7000, 98304 + 97, 16384 + 1200, 1650, x0=0, window=160),
            rend(60, 54, 131072 - 555, 32768 + 999, 131072 + 333, 32768 - 2222, 2200, x0=81, window=121),
            rend(8, 36, 180224 + 1111, -70000, 196608 - 5000, 65536 + 555, 3300, x0=100, window=22),
            rend(50, 27, 262144 - 1500, 98304 + 444, 262144 + 900, 98304 - 20000, 4400, x0=38, window=0),
        ],
        frames=[(1, 1, 0b1111, 150, 0, 0), (1, 1, 0b1111, 30, 0, 0), (1, 1, 0b1101, 10, 0, 0)],
        frame_cycles=40000, row_delay=20, play_start=3000,
        play_period=[480, 640, 960, 1280]),
    # Full size at the default registers with source and port rates as on the
    # card (a line is 1333 engine cycles, ports start 16 lines after row 0, and
    # a row counts as played once its last active sample is out). Only picks,
    # commits and counts are logged and checked.
    "full": dict(
        src_w=1920, src_h=1080, coef_bank=0, start_count=0, quiet=True,
        rends=[
            rend(1280, 720, 98304, 16384, 98304, 16384, 1650),
            rend(960, 540, 131072, 32768, 131072, 32768, 2200),
            rend(640, 360, 196608, 65536, 196608, 65536, 3300),
            rend(480, 270, 262144, 98304, 262144, 98304, 4400),
        ],
        frames=[(1, 1, 0b1111, 1333, 0, 0), (1, 0, 0b1111, 1333, 0, 0)],
        frame_cycles=1500000, row_delay=0, play_start=21333,
        play_period=[2000, 2667, 4000, 5333], play_active=[1551, 1164, 776, 582]),
}


def write_case(case, path):
    r = case["rends"]
    frames = case["frames"]
    n = len(frames)

    def vec(values, width):
        return "{" + ", ".join("%d'd%d" % (width, v) for v in reversed(values)) + "}"

    lines = [
        "localparam [10:0] SRC_W = %d;" % case["src_w"],
        "localparam [10:0] SRC_H = %d;" % case["src_h"],
        "localparam [3:0] COEF_BANK = 4'd%d;" % case["coef_bank"],
        "localparam [11:0] START_COUNT = %d;" % case["start_count"],
        "localparam integer FRAMES = %d;" % n,
        "localparam QUIET = 1'b%d;" % int(case.get("quiet", False)),
        "localparam integer FRAME_CYCLES = %d;" % case["frame_cycles"],
        "localparam integer ROW_DELAY = %d;" % case["row_delay"],
        "localparam integer PLAY_START = %d;" % case["play_start"],
        "localparam [127:0] PLAY_PERIOD = %s;" % vec(case["play_period"], 32),
        "localparam [127:0] PLAY_ACTIVE = %s;" % vec(case.get("play_active", case["play_period"]), 32),
        "localparam [39:0] OUT_H = %s;" % vec([x["h"] for x in r], 10),
        "localparam [43:0] WIN_X0 = %s;" % vec([effective_window(case, x)[0] for x in r], 11),
        "localparam [43:0] WIN_WIDTH = %s;" % vec([effective_window(case, x)[1] for x in r], 11),
        "localparam [%d:0] FR_LOCKED = %s;" % (n - 1, vec([f[0] for f in frames], 1)),
        "localparam [%d:0] FR_KEPT = %s;" % (n - 1, vec([f[1] for f in frames], 1)),
        "localparam [%d:0] FR_RUNNING = %s;" % (4 * n - 1, vec([f[2] for f in frames], 4)),
        "localparam [%d:0] ROW_CYCLES = %s;" % (32 * n + 31, vec([f[3] for f in frames] + [1], 32)),
        "localparam [%d:0] FR_DROP_AT = %s;" % (32 * n - 1, vec([f[4] for f in frames], 32)),
        "localparam [%d:0] FR_DROP_MASK = %s;" % (4 * n - 1, vec([f[5] for f in frames], 4)),
    ]
    for i, x in enumerate(r):
        lines += [
            "localparam [10:0] OUT_W%d = %d;" % (i, x["w"]),
            "localparam [9:0] OUT_H%d = %d;" % (i, x["h"]),
            "localparam [31:0] H_STEP%d = 32'd%d;" % (i, u32(x["hs"])),
            "localparam [31:0] H_INIT%d = 32'd%d;" % (i, u32(x["hi"])),
            "localparam [31:0] V_STEP%d = 32'd%d;" % (i, u32(x["vs"])),
            "localparam [31:0] V_INIT%d = 32'd%d;" % (i, u32(x["vi"])),
            "localparam [12:0] LINE_LEN%d = %d;" % (i, x["ll"]),
        ]
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


# reference geometry of one rendition

class Geometry:
    def __init__(self, case, index):
        x = case["rends"][index]
        self.index = index
        self.src_w, self.src_h = case["src_w"], case["src_h"]
        self.w, self.h = x["w"], x["h"]
        self.hs, self.hi, self.vs, self.vi = x["hs"], x["hi"], x["vs"], x["vi"]
        self.ll = x["ll"]
        self.x0, self.win_w = effective_window(case, x)
        self.slots = SLOTS[index]
        self.split = 6 * -(-self.w // 12)
        # bands of four virtual rows counted from vlo, the last one holds the
        # bottom source row (or the last virtual row) and every row after it
        self.vlo = self.i(0) - 3
        self.vhi = self.i(self.h - 1) + 4
        self.b0 = 0
        self.b_end = clamp((min(self.vhi, self.src_h - 1) - self.vlo) >> 2, 0, 511)
        self.bands = list(range(self.b0, self.b_end + 1))
        self.rows_i = [self.i(r) for r in range(self.h)]

    def vpos(self, r):
        return s32(self.vi + r * self.vs)

    def i(self, r):
        return self.vpos(r) >> 16

    def hpos(self, c):
        return s32(self.hi + c * self.hs)

    def bank(self, r):
        return SLOT_BANKS[self.index][r % self.slots]

    def band_span(self, b):
        lo = self.vlo + 4 * b
        hi = self.vhi if b == self.b_end else lo + 3
        return lo, hi

    def done_after(self, b):
        _, hi = self.band_span(b)
        return bisect.bisect_right(self.rows_i, hi - 4)

    def band_rows(self, b):
        before = 0 if b == self.b0 else self.done_after(b - 1)
        return self.done_after(b) - before

    def tile_cols(self, side):
        if side == 0:
            return 0, min(self.split, self.w)
        return self.split, self.w

    def touched(self, v):
        return [r for r in range(self.h) if self.i(r) - 3 <= v <= self.i(r) + 4]


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.notes = []
        self.failures = defaultdict(int)

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures[name] += 1
            if self.failures[name] <= 3:
                self.notes.append("FAIL %s %s" % (name, detail))
        return ok


def parse(path):
    ev = defaultdict(list)
    with open(path) as f:
        for line in f:
            parts = line.split()
            if not parts:
                continue
            ev[parts[0]].append([int(p) for p in parts[1:]])
    return ev


class Timeline:
    """Value of a logged signal at any cycle."""

    def __init__(self, entries, initial):
        self.values = None
        self.cycles = [e[0] for e in entries]
        self.values = [e[1:] for e in entries]
        self.initial = initial

    def at(self, cycle):
        import bisect
        k = bisect.bisect_right(self.cycles, cycle) - 1
        return self.values[k] if k >= 0 else self.initial


def check_case(name, case, log, chk):
    ev = parse(log)
    geo = [Geometry(case, i) for i in range(4)]
    written = Timeline(ev["W"], [case["start_count"]])
    ports = Timeline(ev["Y"], [0, 0, 0, 0, 0])
    needed = Timeline(ev["N"], [0])
    requests = {e[0]: e for e in ev["Q"]}
    commands = {e[0]: e for e in ev["C"]}
    ends = [e[0] for e in ev["E"]]
    frames = ev["F"]
    frame_bounds = [f[0] for f in frames] + [ev["X"][0][0] if ev["X"] else 10 ** 12]

    chk.check(name + " frames logged", len(frames) == len(case["frames"]), str(len(frames)))
    chk.check(name + " no unknown output after reset", not ev["U"],
              "first at cycle %d" % ev["U"][0][0] if ev["U"] else "")
    chk.check(name + " lane copies equal the command", not ev["K"],
              "first at cycle %d" % ev["K"][0][0] if ev["K"] else "")

    quiet = case.get("quiet", False)

    # every command must sit STRIPE_LAT after its request
    for c in ([] if quiet else commands.values()):
        if c[1] or c[2]:
            q = requests.get(c[0] - STRIPE_LAT)
            if not chk.check(name + " command follows request", q is not None and q[1] == c[2], "cycle %d" % c[0]):
                break
    for q in ([] if quiet else requests.values()):
        c = commands.get(q[0] + STRIPE_LAT)
        if not chk.check(name + " request has command", c is not None and c[2] == q[1], "cycle %d" % q[0]):
            break

    # The stripe reader loads its edge limits with the first header of a tile
    # row, while earlier column requests may still read them. Its window test
    # covers a change of width four idle cycles after the last column request,
    # so a header that changes the width must come at least five cycles after it.
    last_column = None
    for cycle in ([] if quiet else sorted(requests)):
        q = requests[cycle]
        if q[1] == 0:
            last_column = q
        elif last_column is not None and q[7] != last_column[7]:
            if not chk.check(name + " window switch gap", cycle - last_column[0] >= 5,
                             "cycle %d width %d after column request at %d width %d" %
                             (cycle, q[7], last_column[0], last_column[7])):
                break

    switch_costs = []
    busy_bounds = []

    for fi, f in enumerate(frames):
        fcycle, locked, kept, running, base = f
        plan = case["frames"][fi]
        drop_at, drop_mask = plan[4], plan[5]
        lo, hi = frame_bounds[fi], frame_bounds[fi + 1]
        runs = [bool(locked and (r == 0 or kept) and (running >> r) & 1) for r in range(4)]
        drop_cycle = fcycle + drop_at if drop_at else None

        picks = [p for p in ev["P"] if lo <= p[0] < hi]
        fend = [e for e in ends if lo <= e < hi]
        freq = sorted(c for c in requests if lo <= c < hi)
        fcmd = sorted(c for c in commands if lo + STRIPE_LAT <= c < hi + STRIPE_LAT)

        # scheduler reference, driven by the pick history
        tiles_done = [0, 0, 0, 0]
        dropped = [False] * 4
        tile_list = []
        for pi, (pcycle, r) in enumerate(picks):
            for q in range(4):
                if runs[q] and not (ports.at(pcycle - 2)[0] >> q) & 1:
                    dropped[q] = True
            # inputs as the scheduler pipeline saw them
            rw = written.at(pcycle - 3)[0]
            pr = [ports.at(pcycle - 2)[0]] + ports.at(pcycle - 3)[1:]
            arrived = signed(rw - base, 12)
            arrived = max(arrived, 0)

            def state(q):
                g = geo[q]
                k = tiles_done[q]
                if not runs[q] or dropped[q] or not (pr[0] >> q) & 1 or k >= 2 * len(g.bands):
                    return None
                b = g.bands[k // 2]
                done = 0 if b == g.b0 else g.done_after(b - 1)
                ok_rows = arrived > clamp(g.band_span(b)[0] + 3, 0, g.src_h - 1)
                occupancy = max(done - pr[1 + q], 0)
                ok_room = DEPTH[q] - occupancy >= g.band_rows(b)
                return (ok_rows and ok_room, done * g.ll, b, k % 2)

            states = [state(q) for q in range(4)]
            eligible = [q for q in range(4) if states[q] and states[q][0]]
            best = min(eligible, key=lambda q: (states[q][1], q)) if eligible else None
            chk.check(name + " pick is earliest eligible", best == r,
                      "frame %d cycle %d picked %d expected %s states %s" % (fi, pcycle, r, best, states))
            st = states[r]
            if st is None:
                break
            tile_list.append((pcycle, r, st[2], st[3]))
            tiles_done[r] += 1

        # every running rendition finishes, skipped ones never run
        for q in range(4):
            expect = 2 * len(geo[q].bands) if runs[q] else 0
            if drop_cycle is not None and (drop_mask >> q) & 1:
                chk.check(name + " dropped rendition stops", tiles_done[q] <= expect,
                          "frame %d rendition %d" % (fi, q))
            else:
                chk.check(name + " rendition tile count", tiles_done[q] == expect,
                          "frame %d rendition %d tiles %d expected %d" % (fi, q, tiles_done[q], expect))

        # tiles
        coef = {}
        taps_y = defaultdict(list)
        taps_c = defaultdict(list)
        last_ctx = {}
        tile_cycles = 0
        commits = [c for c in fcmd if commands[c][3]]
        slack_lines = {}
        commit_iter = iter(commits)
        for ti, (pcycle, r, b, side) in enumerate(tile_list):
            g = geo[r]
            nxt = tile_list[ti + 1][0] if ti + 1 < len(tile_list) else hi
            treq = [c for c in freq if pcycle < c <= nxt]
            vlo, vhi = g.band_span(b)
            c_lo, c_hi = g.tile_cols(side)
            ncol = max(0, -(-(c_hi - c_lo) // 3))
            rows = list(range(vlo, vhi + 1))
            done_before = 0 if b == g.b0 else g.done_after(b - 1)
            reloads = []
            if side == 1:
                reloads = [q for q in range(done_before, g.h)
                           if q + g.slots < g.h and vlo <= g.i(q + g.slots) - 3 <= vhi]
            expect_len = len(rows) * (3 + ncol) + 3 * len(reloads)
            if quiet:
                tile_cycles += len(rows) * (3 + max(ncol, 9)) + 3 * len(reloads)
                if side == 1:
                    commit = next(commit_iter, None)
                    ok = (commit is not None and commit > pcycle and commit < nxt + STRIPE_LAT and
                          commands[commit][4] == r and commands[commit][23] == g.done_after(b))
                    chk.check(name + " band commit", ok, "frame %d r%d b%d" % (fi, r, b))
                    if commit is not None:
                        for row in range(done_before, g.done_after(b)):
                            line = fcycle + case["play_start"] + row * case["play_period"][r]
                            slack = min(slack_lines.get(r, 1e9), (line - commit) / 1333.3)
                            slack_lines[r] = slack
                continue
            if not chk.check(name + " tile request count", len(treq) == expect_len,
                             "frame %d tile %d r%d b%d s%d got %d expected %d" % (fi, ti, r, b, side, len(treq), expect_len)):
                continue
            tile_cycles += len(rows) * (3 + max(ncol, 9))

            # switch cost from the previous tile end to this tile's first header
            prev_end = [e for e in fend if e < treq[0]]
            if prev_end and treq[0] - prev_end[-1] - 1 <= 12:
                switch_costs.append(treq[0] - prev_end[-1] - 1)

            pos = 0
            for q in reloads:
                heads = treq[pos:pos + 3]
                pos += 3
                c = commands.get(heads[0] + STRIPE_LAT)
                ok = heads == list(range(heads[0], heads[0] + 3)) and all(requests[h][1] == 1 for h in heads)
                ok = ok and c is not None and c[20] == 1 and c[21] == g.bank(q) and c[22] == (g.vpos(q) >> 10) & 63
                ok = ok and all(commands[h + STRIPE_LAT][20] == 0 for h in heads[1:])
                chk.check(name + " coefficient reload", ok, "frame %d r%d b%d row %d" % (fi, r, b, q))
                if c is not None:
                    coef[(r, c[21])] = c[22]
            tile_cycles += 3 * len(reloads)
            widths = sorted({requests[c][7] for c in treq})
            chk.check(name + " window width", widths == [g.win_w],
                      "frame %d r%d b%d s%d widths %s expected %d" % (fi, r, b, side, widths, g.win_w))
            for v in rows:
                y = clamp(v, 0, g.src_h - 1)
                heads = treq[pos:pos + 3]
                cols = treq[pos + 3:pos + 3 + ncol]
                pos += 3 + ncol
                chk.check(name + " three headers", heads == list(range(heads[0], heads[0] + 3)) and
                          all(requests[h][1] == 1 for h in heads), "frame %d v %d" % (fi, v))
                row_base = (y * g.src_w // 2 + g.x0 // 2) % RING
                chk.check(name + " ring base", all(requests[h][2] == row_base for h in heads),
                          "frame %d r%d v %d y %d base %d expected %d" % (fi, r, v, y, requests[heads[0]][2], row_base))
                touched = g.touched(v)
                starts = [q for q in touched if v == g.i(q) - 3]
                for hn, h in enumerate(heads):
                    c = commands.get(h + STRIPE_LAT)
                    if c is None:
                        continue
                    load = c[20]
                    if hn == 0 and starts:
                        q = starts[0]
                        phase = (g.vpos(q) >> 10) & 63
                        ok = load == 1 and c[21] == g.bank(q) and c[22] == phase
                        chk.check(name + " header load", ok, "frame %d r%d row %d" % (fi, r, q))
                        coef[(r, g.bank(q))] = c[22]
                    else:
                        chk.check(name + " no stray load", load == 0, "frame %d r%d v %d" % (fi, r, v))
                for n, qc in enumerate(cols):
                    q = requests[qc]
                    c0 = c_lo + 3 * n
                    lanes = sum(1 << l for l in range(3) if c0 + l < c_hi)
                    ok = q[1] == 0 and q[3] == lanes
                    for l in range(3):
                        if not (lanes >> l) & 1:
                            continue
                        col = c0 + l
                        hp = g.hpos(col)
                        cp = g.hpos(col & ~1) >> 1
                        ok &= signed(q[4] >> (13 * l), 13) == signed((hp >> 16) - 3, 13)
                        ok &= signed(q[5] >> (12 * l), 12) == signed((cp >> 16) - 2, 12)
                        ok &= ((q[6] >> l) & 1) == (col & 1)
                    chk.check(name + " request positions", ok, "frame %d r%d col %d" % (fi, r, c0))
                    c = commands.get(qc + STRIPE_LAT)
                    if c is None:
                        continue
                    ok = (c[1] == 1 and c[4] == r and c[5] == (case["coef_bank"] >> r) & 1 and
                          c[6] == c0 and c[7] == lanes and c[8] == CTX_BASE[r] + c0 // 3)
                    for l in range(3):
                        if (lanes >> l) & 1:
                            col = c0 + l
                            ok &= ((c[9] >> (6 * l)) & 63) == (g.hpos(col) >> 10) & 63
                            ok &= ((c[10] >> (6 * l)) & 63) == ((g.hpos(col & ~1) >> 1) >> 10) & 63
                    chk.check(name + " command fields", ok, "frame %d r%d col %d cmd %s" % (fi, r, c0, c))

                    # spacing of one context address
                    key = (r, c[8])
                    if key in last_ctx:
                        chk.check(name + " context spacing", c[0] - last_ctx[key] >= 12,
                                  "frame %d r%d ctx %d gap %d" % (fi, r, c[8], c[0] - last_ctx[key]))
                    last_ctx[key] = c[0]

                    # vertical products
                    vy_valid, vy_first, vy_last, vy_tap = c[11], c[12], c[13], c[14]
                    vc_valid, vc_first, vc_slot, vc_tap = c[15], c[16], c[17], c[18]
                    seen = set()
                    for s in range(6):
                        if not (vy_valid >> s) & 1:
                            ok = not (vy_first >> s) & 1 and not (vy_last >> s) & 1
                            chk.check(name + " idle slot bank flags", ok, "frame %d" % fi)
                            continue
                        match = [q2 for q2 in touched if g.bank(q2) == s]
                        if not chk.check(name + " luma product row", len(match) == 1,
                                         "frame %d r%d v %d bank %d" % (fi, r, v, s)):
                            continue
                        row = match[0]
                        seen.add(row)
                        tap = (vy_tap >> (3 * s)) & 7
                        ok = tap == v - g.i(row) + 3
                        ok &= ((vy_first >> s) & 1) == (tap == 0)
                        ok &= ((vy_last >> s) & 1) == (tap == 7)
                        if tap == 7:
                            ok &= c[19] == row
                        ok &= coef.get((r, s)) == (g.vpos(row) >> 10) & 63
                        chk.check(name + " luma product", ok, "frame %d r%d v %d row %d tap %d" % (fi, r, v, row, tap))
                        for l in range(3):
                            if (lanes >> l) & 1:
                                taps_y[(r, row, c0 + l)].append((tap, y))
                    chk.check(name + " every touched row has a luma product", seen == set(touched),
                              "frame %d r%d v %d" % (fi, r, v))
                    chroma_rows = [q2 for q2 in touched if 0 <= v - g.i(q2) + 2 <= 5]
                    seen = []
                    for p in range(4):
                        if not (vc_valid >> p) & 1:
                            continue
                        s = (vc_slot >> (3 * p)) & 7
                        match = [q2 for q2 in chroma_rows if g.bank(q2) == s]
                        if not chk.check(name + " chroma product row", len(match) == 1,
                                         "frame %d r%d v %d bank %d" % (fi, r, v, s)):
                            continue
                        row = match[0]
                        seen.append(row)
                        tap = (vc_tap >> (3 * p)) & 7
                        ok = tap == v - g.i(row) + 2 and ((vc_first >> p) & 1) == (tap == 0)
                        chk.check(name + " chroma product", ok, "frame %d r%d v %d row %d" % (fi, r, v, row))
                        for l in range(3):
                            if (lanes >> l) & 1:
                                taps_c[(r, row, c0 + l)].append((tap, y))
                    chk.check(name + " every chroma row once", sorted(seen) == sorted(chroma_rows),
                              "frame %d r%d v %d" % (fi, r, v))

            # commit after a right tile
            if side == 1:
                commit = next(commit_iter, None)
                last_cmd = treq[-1] + STRIPE_LAT
                ok = (commit is not None and commit > last_cmd and commit < nxt + STRIPE_LAT and
                      commands[commit][4] == r and commands[commit][23] == g.done_after(b))
                chk.check(name + " band commit", ok, "frame %d r%d b%d commit %s" % (fi, r, b, commit and commands[commit]))

        chk.check(name + " no extra commits", next(commit_iter, None) is None, "frame %d" % fi)
        if quiet:
            for q in sorted(slack_lines):
                print("%s frame %d rendition %d: least slack %.2f source lines" % (name, fi, q, slack_lines[q]))
                chk.check(name + " no late row", slack_lines[q] > 0, "frame %d rendition %d" % (fi, q))
        chk.check(name + " no commands outside tiles",
                  all(any(t[0] < c - STRIPE_LAT for t in tile_list) for c in fcmd) if fcmd else True,
                  "frame %d" % fi)

        # coverage of every output sample of a finished rendition
        for q in range(4):
            if quiet or not runs[q] or (drop_cycle is not None and (drop_mask >> q) & 1):
                continue
            g = geo[q]
            bad = 0
            for row in range(g.h):
                want_y = [(k, clamp(g.i(row) - 3 + k, 0, g.src_h - 1)) for k in range(8)]
                want_c = [(k, clamp(g.i(row) - 2 + k, 0, g.src_h - 1)) for k in range(6)]
                for col in range(g.w):
                    if sorted(taps_y[(q, row, col)]) != want_y or sorted(taps_c[(q, row, col)]) != want_c:
                        bad += 1
            chk.check(name + " every sample gets its taps", bad == 0, "frame %d rendition %d bad %d" % (fi, q, bad))

        # oldest needed row
        for ti, (pcycle, r, b, side) in enumerate(tile_list):
            firsts = []
            done_tiles = defaultdict(int)
            for t in tile_list[:ti]:
                if t[3] == 1:
                    done_tiles[t[1]] = max(done_tiles[t[1]], geo[t[1]].bands.index(t[2]) + 1)
            for q in range(4):
                running_now = (ports.at(pcycle)[0] >> q) & 1
                if runs[q] and running_now and done_tiles[q] < len(geo[q].bands):
                    firsts.append(max(geo[q].band_span(geo[q].bands[done_tiles[q]])[0], 0))
            if firsts and not (drop_cycle is not None and pcycle > drop_cycle - 20):
                chk.check(name + " rows needed", needed.at(pcycle + 6)[0] == (base + min(firsts)) % 4096,
                          "frame %d cycle %d got %d want %d" % (fi, pcycle, needed.at(pcycle + 6)[0], base + min(firsts)))
        chk.check(name + " rows needed when idle", needed.at(hi - 2)[0] == written.at(hi - 6)[0],
                  "frame %d" % fi)
        busy_bounds.append((tile_cycles, tile_cycles + 12 * len(tile_list)))

    # status counts of each complete frame
    status = [s for s in ev["S"]] + [[t[0], 0, t[1], t[2]] for t in ev["T"]]
    for fi in range(len(frames)):
        if fi + 1 >= len(status):
            break
        busy, cycles = status[fi + 1][2], status[fi + 1][3]
        length = frame_bounds[fi + 1] - frames[fi][0]
        lo_b, hi_b = busy_bounds[fi]
        chk.check(name + " frame cycles", abs(cycles - length) <= 3, "frame %d %d vs %d" % (fi, cycles, length))
        chk.check(name + " busy cycles", lo_b <= busy <= hi_b, "frame %d busy %d in %d..%d" % (fi, busy, lo_b, hi_b))
        print("%s frame %d: busy %d of %d cycles (%.1f%%)" % (name, fi, busy, cycles, 100.0 * busy / max(cycles, 1)))

    if switch_costs:
        chk.check(name + " tile switch within 8 cycles", max(switch_costs) <= 8, "max %d" % max(switch_costs))
    return switch_costs


# Planted faults, each must make the test fail
MUTANTS = {
    "luma_tap_offset": ("scl_sequencer.v", "tap_y[d]       <= dec_diff[d][2:0] + 3'd3;",
                        "tap_y[d]       <= dec_diff[d][2:0] + 3'd2;"),
    "chroma_pair": ("scl_sequencer.v", "wire [17:0] chroma_pos0 = col[0] ? hpos[0][28:11] : hpos[1][28:11];",
                    "wire [17:0] chroma_pos0 = hpos[1][28:11];"),
    "no_reload": ("scl_sequencer.v", "reload_mask[h][reload_slot] <= 1'b1;", "reload_mask[h][reload_slot] <= 1'b0;"),
    "short_pad": ("scl_sequencer.v", "row_ending <= ($signed(remaining) <= 12'sd6) && col_count >= 4'd7;",
                  "row_ending <= ($signed(remaining) <= 12'sd6) && col_count >= 4'd5;"),
    "tie_to_higher": ("scl_scheduler.v", "earlier[0]  <= key_held[0] <= key_held[1];",
                      "earlier[0]  <= key_held[0] < key_held[1];"),
    "rend_not_reset": ("scl_sequencer.v", "      rend <= 2'd0;\n", "      rend <= rend;\n"),
    "room_ignored": ("scl_scheduler.v", "(need <= {8'd0, depth})", "(need <= {8'd0, depth} + 12'd2)"),
    "window_base_without_x0": ("scl_sequencer.v", "wire [13:0] ring_crop = ring_acc + {4'd0, init_x0};",
                               "wire [13:0] ring_crop = ring_acc;", ["windows"]),
    "window_x0_in_pixels": ("scl_sequencer.v", "init_x0     <= win_x0[init_size][10:1];",
                            "init_x0     <= win_x0[init_size][9:0];", ["windows"]),
    "window_width_of_rendition_0": ("scl_sequencer.v", "rq_width     <= win_width[rend_horz];",
                                    "rq_width     <= win_width[0];", ["windows"]),
}


def make_mutant(name, rtl, work):
    path, old, new = MUTANTS[name][:3]
    out = os.path.join(work, "rtl")
    os.makedirs(out, exist_ok=True)
    for f in ("scl_sequencer.v", "scl_scheduler.v"):
        shutil.copy(os.path.join(rtl, f), out)
    text = open(os.path.join(out, path)).read()
    if text.count(old) != 1:
        return None
    open(os.path.join(out, path), "w").write(text.replace(old, new))
    return out


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--build", default=os.path.join(ROOT, "build", "seq", "unit"))
    ap.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    ap.add_argument("--case", action="append")
    ap.add_argument("--mutants", action="store_true", help="run every planted fault and expect each to fail")
    args = ap.parse_args()

    if args.mutants:
        caught = 0
        for name in sorted(MUTANTS):
            work = os.path.join(args.build, "mutant_" + name)
            rtl = make_mutant(name, args.rtl, work)
            if rtl is None:
                print("mutant %s: pattern not found, counted as missed" % name)
                continue
            cases = args.case or (MUTANTS[name][3:] or [["small"]])[0]
            cmd = [sys.executable, __file__, "--build", work, "--rtl", rtl] + \
                  sum((["--case", c] for c in cases), [])
            res = subprocess.run(cmd, capture_output=True, text=True)
            tail = res.stdout.strip().splitlines()[-1] if res.stdout.strip() else ""
            killed = res.returncode != 0 and tail.endswith("failed") and not tail.endswith(" 0 failed")
            caught += killed
            print("mutant %-27s %s (%s)" % (name, "caught" if killed else "MISSED", tail))
            for line in res.stdout.splitlines():
                if " failed: " in line:
                    print("    " + line.strip())
        print("%d passed, %d failed" % (caught, len(MUTANTS) - caught))
        return 0 if caught == len(MUTANTS) else 1

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print("%s not found" % tool)
            print("0 passed, 1 failed")
            return 1

    chk = Checker()
    for name in args.case or ["edges", "small", "windows"]:
        case = CASES[name]
        work = os.path.join(args.build, name)
        os.makedirs(work, exist_ok=True)
        write_case(case, os.path.join(work, "case.vh"))
        for stale in ("seq.log", "tb.vvp"):
            if os.path.exists(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))
        sources = [os.path.join(HERE, "tb_sequencer.v"),
                   os.path.join(args.rtl, "scl_sequencer.v"),
                   os.path.join(args.rtl, "scl_scheduler.v")]
        for q in range(4):
            g = Geometry(case, q)
            worst = max(g.band_rows(b) for b in g.bands)
            if worst > DEPTH[q]:
                print("case %s rendition %d: a band completes %d rows, more than the buffer holds" % (name, q, worst))
                return 1
        build = subprocess.run(["iverilog", "-g2005", "-I", work, "-o", os.path.join(work, "tb.vvp")] + sources,
                               capture_output=True, text=True)
        if not chk.check(name + " compile", build.returncode == 0, build.stderr[-2000:]):
            continue
        sim = subprocess.run(["vvp", "-n", "tb.vvp"], cwd=work, capture_output=True, text=True, timeout=1800)
        if not chk.check(name + " simulation", sim.returncode == 0 and os.path.exists(os.path.join(work, "seq.log")),
                         sim.stdout[-2000:] + sim.stderr[-2000:]):
            continue
        costs = check_case(name, case, os.path.join(work, "seq.log"), chk)
        if costs:
            print("%s: %d tile switches, cost %d to %d cycles" % (name, len(costs), min(costs), max(costs)))

    for note in chk.notes:
        print(note)
    for name, count in sorted(chk.failures.items()):
        print("%6d failed: %s" % (count, name))
    print("%d passed, %d failed" % (chk.passed, chk.failed))
    return 0 if chk.failed == 0 and chk.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Router2 heat maps of one run where its overuse turns, by unit, wire class and place."""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cause_table import unit  # noqa: E402

TILEGRID = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json"

# The overuse must grow to this many times its fewest wires before the run
# counts as turned, so that a run stopped while still coming down, or one that
# routed, is never read as diverged.
GROWTH = 10

WIRE_CLASSES = (
    ("local", ("SLICE", "H00", "V00")),
    ("neighbour", ("H01", "V01")),
    ("longer spans", ("H02", "V02", "H06", "V06")),
    ("DSP and EBR", ("MULT18", "EBR")),
    ("global", ("G_HPBX", "G_VPTX", "L_HPBX", "R_HPBX")),
)
OTHER = "other"

COMB_PER_TILE = 8
FF_PER_TILE = 8
LOGIC_TILE = "PLC2"
BLOCK_TYPES = {"DP16KD": "EBR", "MULT18X18D": "DSP"}


class HeatError(Exception):
    pass


def lines_of(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise HeatError(f"{path}: {error.strerror or error}")


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise HeatError(f"{path}: {error.strerror or error}")
    except json.JSONDecodeError as error:
        raise HeatError(f"{path}: unparsed JSON ({error})")


# Log

ITERATION = re.compile(r"^Info: +iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+) tmgfail=(\d+|NA) archfail=\S+$")
ESTIMATE = re.compile(r"^Info: Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")


def read_log(path):
    iterations = {}
    estimates = {}
    routing = False
    for number, line in enumerate(lines_of(path), 1):
        if "Running router2" in line:
            routing = True
            continue
        if not routing:
            match = ESTIMATE.match(line)
            if match:
                estimates[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
            elif "Max frequency for clock" in line:
                raise HeatError(f"{path}:{number}: unparsed line {line[:100]!r}")
            continue
        if "iter=" not in line:
            continue
        match = ITERATION.match(line)
        if not match:
            raise HeatError(f"{path}:{number}: unparsed line {line[:100]!r}")
        iteration, _, overused, overuse, failing = match.groups()
        iteration = int(iteration)
        if iteration != len(iterations) + 1:
            raise HeatError(f"{path}:{number}: iteration {iteration} follows {len(iterations)}")
        iterations[iteration] = {"overused": int(overused), "overuse": int(overuse),
                                 "tmgfail": None if failing == "NA" else int(failing)}
    if not estimates:
        raise HeatError(f"{path}: no placer estimate before router2")
    if not iterations:
        raise HeatError(f"{path}: no router2 iteration")
    return iterations, estimates


def turn_of(iterations, path):
    turn = min(iterations, key=lambda iteration: (iterations[iteration]["overused"], iteration))
    fewest = iterations[turn]["overused"]
    if fewest == 0:
        raise HeatError(f"{path}: no turn, router2 reached 0 overused wires at iteration {turn}")
    later = [entry["overused"] for iteration, entry in iterations.items() if iteration > turn]
    if not later or max(later) < GROWTH * fewest:
        raise HeatError(f"{path}: no turn, fewest {fewest} overused wires at iteration {turn} and at most "
                        f"{max(later, default=fewest)} after it (growth to {GROWTH} times needed)")
    return turn


def trend(iterations, blocks):
    rows = []
    for first, last in blocks:
        block = [iterations[i] for i in range(first, last + 1) if i in iterations]
        if not block:
            continue
        failing = [entry["tmgfail"] for entry in block if entry["tmgfail"] is not None]
        rows.append((first, min(last, max(iterations)),
                     min(entry["overused"] for entry in block), max(entry["overused"] for entry in block),
                     sum(1 for value in failing if value), max(failing, default=None),
                     round(sum(failing) / len(failing)) if failing else None))
    return rows


def trend_table(rows):
    out = ["| Iterations | overused wires | iterations with failing arcs | tmgfail max | tmgfail mean |",
           "|---|---|---|---|---|"]
    for first, last, low, high, count, top, mean in rows:
        out.append(f"| {first}-{last} | {low}-{high} | {count} | {'NA' if top is None else top} | "
                   f"{'NA' if mean is None else mean} |")
    return out + [""]


# Heat maps

def heat_path(folder, prefix, kind, iteration):
    path = Path(folder) / f"{prefix}_{kind}_{iteration}.csv"
    if not path.exists():
        raise HeatError(f"{path}: missing")
    return path


def read_levels(path):
    """Wire count at every congestion level, by wire type."""
    rows = list(csv.reader(lines_of(path)))
    if not rows or rows[0][0] != "type" or rows[0][-1] != "":
        raise HeatError(f"{path}:1: unparsed header")
    levels = len(rows[0]) - 2
    if [field for field in rows[0][1:-1]] != [f"bound={level}" for level in range(levels)]:
        raise HeatError(f"{path}:1: unparsed header")
    counts = {}
    for number, row in enumerate(rows[1:], 2):
        # A type's row stops at the highest level seen when its last wire was
        # counted, so a short row means zeros for the levels above.
        if len(row) < 3 or row[-1] != "" or not row[0].startswith("WIRE_TYPE_") or len(row) - 2 > levels \
                or not all(field.isdigit() for field in row[1:-1]) or row[0] in counts:
            raise HeatError(f"{path}:{number}: unparsed line {','.join(row)[:100]!r}")
        counts[row[0][len("WIRE_TYPE_"):]] = [int(field) for field in row[1:-1]]
    if not counts:
        raise HeatError(f"{path}: no wire type")
    return counts


def read_pairs(path, key=re.compile(r"^\S+$")):
    pairs = {}
    for number, line in enumerate(lines_of(path), 1):
        name, _, value = line.rpartition(",")
        if not key.match(name) or not value.isdigit() or name in pairs:
            raise HeatError(f"{path}:{number}: unparsed line {line[:100]!r}")
        pairs[name] = int(value)
    return pairs


def read_grid(path):
    grid = []
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split(",")
        if fields[-1] != "" or not all(field.isdigit() for field in fields[:-1]) \
                or (grid and len(fields) - 1 != len(grid[0])):
            raise HeatError(f"{path}:{number}: unparsed line {line[:100]!r}")
        grid.append([int(field) for field in fields[:-1]])
    if not grid or not grid[0]:
        raise HeatError(f"{path}: empty coordinate map")
    return grid


def wire_class(kind):
    for name, kinds in WIRE_CLASSES:
        if kind in kinds:
            return name
    return OTHER


def by_class(levels, used):
    table = {name: [0, 0, 0] for name, _ in WIRE_CLASSES + ((OTHER, ()),)}
    for kind, counts in levels.items():
        row = table[wire_class(kind)]
        row[0] += sum(counts[2:])
        row[1] += sum((level - 1) * count for level, count in enumerate(counts) if level > 1)
    for kind, value in used.items():
        table[wire_class(kind[len("WIRE_TYPE_"):])][2] += value
    return table


def check_sums(iteration, entry, levels, nets, grid, paths):
    overused = sum(sum(counts[2:]) for counts in levels.values())
    overuse = sum((level - 1) * count for counts in levels.values() for level, count in enumerate(counts) if level > 1)
    if (overused, overuse) != (entry["overused"], entry["overuse"]):
        raise HeatError(f"{paths[0]}: {overused} overused wires and overuse {overuse}, "
                        f"log iteration {iteration} has {entry['overused']} and {entry['overuse']}")

    # The coordinate map adds each overused wire's level, and the net map adds
    # (level - 1) once for every net on the wire.
    placed = sum(level * count for counts in levels.values() for level, count in enumerate(counts) if level > 1)
    if sum(map(sum, grid)) != placed:
        raise HeatError(f"{paths[1]}: sum {sum(map(sum, grid))}, wire types give {placed}")
    shared = sum(level * (level - 1) * count for counts in levels.values() for level, count in enumerate(counts) if level > 1)
    if sum(nets.values()) != shared:
        raise HeatError(f"{paths[2]}: sum {sum(nets.values())}, wire types give {shared}")


# Netlist and placement

class Netlist:
    def __init__(self, path):
        module = read_json(path).get("modules", {}).get("scl_top")
        if not module or "cells" not in module or "netnames" not in module:
            raise HeatError(f"{path}: no scl_top module with cells and netnames")
        self.types = {name: cell["type"] for name, cell in module["cells"].items()}
        self.loads = defaultdict(set)
        for name, cell in module["cells"].items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "input":
                    for bit in cell["connections"].get(port, ()):
                        self.loads[bit].add(name)
        self.bits = {}
        for name, net in module["netnames"].items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                self.bits.setdefault(name if len(bits) == 1 else f"{name}[{index + offset}]", bit)

    def load_units(self, net):
        bit = self.bits.get(net)
        if bit is None:
            return None
        return {unit(cell) for cell in self.loads.get(bit, ())} - {None}


SUFFIX_KINDS = (("$CCU2_COMB", "carry"), ("$DPRAM_COMB", "LUT RAM"), ("$RAMW_", "RAM write"),
                ("$tr_io", "IO"), ("$IOL", "IO"))
KINDS = {"LUT4": "LUT", "TRELLIS_FF": "FF", "TRELLIS_IO": "IO", "ODDRX1F": "IO", **BLOCK_TYPES}
COMB_KINDS = ("LUT", "carry", "LUT RAM")
SLICE_KINDS = COMB_KINDS + ("RAM write", "FF")


def cell_kind(name, types):
    if name in types:
        return KINDS.get(types[name], "other"), True
    for suffix, kind in SUFFIX_KINDS:
        if suffix in name:
            return kind, True
    return "other", False


def read_placement(path, netlist):
    try:
        cells = read_json(path)["modules"]["scl_top"]["cells"]
    except (KeyError, TypeError):
        raise HeatError(f"{path}: no scl_top cells")
    placed = []
    known = 0
    for name, cell in cells.items():
        match = re.match(r"^X(\d+)/Y(\d+)/\d+$", str(cell.get("attributes", {}).get("NEXTPNR_BEL", "")))
        if not match:
            raise HeatError(f"{path}: unparsed bel of {name}")
        kind, found = cell_kind(name, netlist.types)
        known += found
        placed.append((int(match.group(1)), int(match.group(2)), kind, name))
    if not placed or known < 0.95 * len(placed):
        raise HeatError(f"{path}: {len(placed) - known} of {len(placed)} cells are not in the netlist")
    return placed


def logic_tiles(path):
    tiles = set()
    columns = 0
    for name, tile in read_json(path).items():
        match = re.match(r"^(?:[A-Z0-9]+_)?R(\d+)C(\d+):", name)
        if not match:
            raise HeatError(f"{path}: unparsed tile {name!r}")
        columns = max(columns, int(match.group(2)) + 1)
        if tile.get("type") == LOGIC_TILE:
            tiles.add((int(match.group(2)), int(match.group(1))))
    if not tiles:
        raise HeatError(f"{path}: no {LOGIC_TILE} tile")
    return tiles, columns


# Tables

def hottest(grid, size):
    width, height = len(grid), len(grid[0])
    size_x, size_y = min(size, width), min(size, height)
    best = None
    for x in range(width - size_x + 1):
        columns = [sum(grid[x + i][y] for i in range(size_x)) for y in range(height)]
        total = sum(columns[:size_y])
        for y in range(height - size_y + 1):
            if y:
                total += columns[y + size_y - 1] - columns[y - 1]
            if best is None or total > best[0]:
                best = (total, x, y)
    total, x, y = best
    return total, (x, x + size_x - 1), (y, y + size_y - 1)


def density(placed, tiles, xs, ys):
    inside = [cell for cell in placed if xs[0] <= cell[0] <= xs[1] and ys[0] <= cell[1] <= ys[1]]
    count = sum(1 for x, y in tiles if xs[0] <= x <= xs[1] and ys[0] <= y <= ys[1])
    kinds = Counter(cell[2] for cell in inside)
    comb = sum(kinds[kind] for kind in COMB_KINDS)
    return {"tiles": count, "cells": len(inside), "kinds": kinds,
            "units": Counter(unit(cell[3]) or "nextpnr" for cell in inside),
            "comb": comb / (COMB_PER_TILE * count) if count else 0.0,
            "ff": kinds["FF"] / (FF_PER_TILE * count) if count else 0.0,
            "per_tile": sum(kinds[kind] for kind in SLICE_KINDS) / count if count else 0.0}


def denser_windows(placed, tiles, xs, ys, size, figure):
    """How many windows of the side, each at least three quarters logic
    tiles, hold more slice cells a logic tile than the figure."""
    cells = Counter((x, y) for x, y, kind, _ in placed if kind in SLICE_KINDS)
    width, height = xs[1] - xs[0] + 1, ys[1] - ys[0] + 1
    count_sum = [[0] * (height + 1) for _ in range(width + 1)]
    tile_sum = [[0] * (height + 1) for _ in range(width + 1)]
    for i in range(width):
        for j in range(height):
            x, y = xs[0] + i, ys[0] + j
            count_sum[i + 1][j + 1] = cells[(x, y)] + count_sum[i][j + 1] + count_sum[i + 1][j] - count_sum[i][j]
            tile_sum[i + 1][j + 1] = ((x, y) in tiles) + tile_sum[i][j + 1] + tile_sum[i + 1][j] - tile_sum[i][j]

    def box(table, i, j):
        return table[i + size][j + size] - table[i][j + size] - table[i + size][j] + table[i][j]

    windows = denser = 0
    for i in range(width - size + 1):
        for j in range(height - size + 1):
            logic = box(tile_sum, i, j)
            if 4 * logic < 3 * size * size:
                continue
            windows += 1
            denser += box(count_sum, i, j) / logic > figure + 1e-9
    return denser, windows


def lane_bands(placed):
    rows = defaultdict(list)
    for x, y, kind, name in placed:
        owner = unit(name)
        if kind in ("EBR", "DSP") and owner and " lane " in owner:
            rows[owner].append(y)
    return {owner: (min(values), max(values)) for owner, values in sorted(rows.items())}


def ranked(counts):
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))


def percent(part, whole):
    return f"{100.0 * part / whole:.0f}%" if whole else "-"


def report(folder, netlist, tilegrid, prefix, after, size, shown):
    folder = Path(folder)
    log = folder / "nextpnr.log"
    iterations, estimates = read_log(log)
    turn = turn_of(iterations, log)
    samples = [turn] + [turn + offset for offset in after]
    for iteration in samples:
        if iteration not in iterations:
            raise HeatError(f"{log}: no router2 iteration {iteration}, the log ends at {max(iterations)}")

    out = [f"# {folder}", ""]
    out.append("Placer estimate by clock (the log names no path, only each clock's worst delay):")
    out.append("")
    out.append("| Clock | placer estimate | target | worst path |")
    out.append("|---|---|---|---|")
    for clock, (fmax, verdict, target) in estimates.items():
        out.append(f"| {clock} | {fmax:.2f} MHz {verdict} | {target:.2f} MHz | {1000.0 / fmax:.2f} ns |")
    out.append("")
    last = max(iterations)
    out.append(f"Turn at iteration {turn} ({iterations[turn]['overused']} overused wires), "
               f"last iteration {last} ({iterations[last]['overused']} overused, tmgfail {iterations[last]['tmgfail']}).")
    out.append("tmgfail is the count of arcs that the rip-up found failing; nextpnr 0.11.1 logs no arc names.")
    out.append("")
    out += trend_table(trend(iterations, [(first, first + 9) for first in range(1, last + 1, 10)]))
    out.append("Around the turn:")
    out.append("")
    out += trend_table(trend(iterations, [(max(1, turn + offset), turn + offset + 9) for offset in (-30, -20, -10)
                                          if turn + offset + 9 >= 1] + [(turn, turn)]
                             + [(turn + offset, turn + offset + 9) for offset in (1, 11, 21, 31)]))

    placed = read_placement(folder / "placement.json", netlist)
    owned = Counter(unit(cell[3]) or "nextpnr" for cell in placed)
    spread = defaultdict(lambda: ([], []))
    for x, y, _, name in placed:
        spread[unit(name) or "nextpnr"][0].append(x)
        spread[unit(name) or "nextpnr"][1].append(y)
    centres = {name: (sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2]) for name, (xs, ys) in spread.items()}
    tiles, columns = logic_tiles(tilegrid)
    middle = columns // 2
    sides = {"left": (0, middle - 1), "right": (middle, columns - 1)}
    rows = (0, max(y for _, y in tiles))

    for iteration in samples:
        entry = iterations[iteration]
        paths = [heat_path(folder, prefix, kind, iteration) for kind in
                 ("congestion_by_wiretype", "congestion_by_coordinate", "congestion_by_net", "utilisation_by_wiretype")]
        levels = read_levels(paths[0])
        grid = read_grid(paths[1])
        nets = read_pairs(paths[2])
        used = read_pairs(paths[3], re.compile(r"^WIRE_TYPE_\w+$"))
        check_sums(iteration, entry, levels, nets, grid, paths)

        out.append(f"## Iteration {iteration}: {entry['overused']} overused wires, overuse {entry['overuse']}, "
                   f"tmgfail {entry['tmgfail']}")
        out.append("")

        units = defaultdict(lambda: {"heat": 0, "nets": 0, "loads": Counter(), "lanes": 0})
        unmapped = 0
        for net, heat in nets.items():
            row = units[unit(net)]
            row["heat"] += heat
            row["nets"] += 1
            loads = netlist.load_units(net)
            if loads is None:
                unmapped += heat
                continue
            for owner in loads:
                row["loads"][owner] += heat
            if any(" lane " in owner for owner in loads):
                row["lanes"] += heat
        total = sum(nets.values())
        out.append(f"By unit of the net name ({total} = sum over overused wires of (level - 1) for every net on "
                   f"the wire, so a wire at level 2 counts twice):")
        out.append("")
        out.append("| Unit | net heat | share | nets | with a load in a lane | heat by load unit |")
        out.append("|---|---|---|---|---|---|")
        for owner, row in sorted(units.items(), key=lambda item: (-item[1]["heat"], str(item[0])))[:shown]:
            loads = ", ".join(f"{name} {percent(value, row['heat'])}" for name, value in ranked(row["loads"])[:3])
            out.append(f"| {owner} | {row['heat']} | {percent(row['heat'], total)} | {row['nets']} | "
                       f"{percent(row['lanes'], row['heat'])} | {loads} |")
        rest = sorted(units.items(), key=lambda item: (-item[1]["heat"], str(item[0])))[shown:]
        if rest:
            out.append(f"| {len(rest)} other units | {sum(row['heat'] for _, row in rest)} | "
                       f"{percent(sum(row['heat'] for _, row in rest), total)} | {sum(row['nets'] for _, row in rest)} | | |")
        if unmapped:
            out.append(f"| nets not in the netlist | {unmapped} | {percent(unmapped, total)} | | | |")
        out.append("")

        table = by_class(levels, used)
        out.append("By wire class (overuse = sum over levels above one of (level - 1) times the wires):")
        out.append("")
        out.append("| Class | overused wires | overuse | share | wires in use |")
        out.append("|---|---|---|---|---|")
        for name, (wires, overuse, occupancy) in table.items():
            out.append(f"| {name} | {wires} | {overuse} | {percent(overuse, entry['overuse'])} | {occupancy} |")
        out.append("")

        heat, xs, ys = hottest(grid, size)
        grid_total = sum(map(sum, grid))
        centre = (xs[0] + xs[1]) / 2
        side_name = "left" if centre < middle else "right"
        side_heat = sum(grid[x][y] for x in range(sides[side_name][0], min(sides[side_name][1] + 1, len(grid)))
                        for y in range(len(grid[0])))
        window = density(placed, tiles, xs, ys)
        side = density(placed, tiles, sides[side_name], rows)
        out.append(f"Hottest {size} x {size} tiles: columns {xs[0]} to {xs[1]}, rows {ys[0]} to {ys[1]}, "
                   f"{percent(heat, grid_total)} of the coordinate map ({heat} of {grid_total}); "
                   f"the {side_name} side holds {percent(side_heat, grid_total)}.")
        out.append("")
        out.append("| Place | logic tiles | slice cells a logic tile | LUT bels used | FF bels used | LUT | carry | LUT RAM | FF | EBR | DSP |")
        out.append("|---|---|---|---|---|---|---|---|---|---|---|")
        for label, figures in ((f"window ({xs[0]}-{xs[1]}, {ys[0]}-{ys[1]})", window),
                               (f"{side_name} side (columns {sides[side_name][0]}-{sides[side_name][1]})", side)):
            kinds = figures["kinds"]
            out.append(f"| {label} | {figures['tiles']} | {figures['per_tile']:.2f} | {100 * figures['comb']:.0f}% | "
                       f"{100 * figures['ff']:.0f}% | {kinds['LUT']} | {kinds['carry']} | {kinds['LUT RAM'] + kinds['RAM write']} | "
                       f"{kinds['FF']} | {kinds['EBR']} | {kinds['DSP']} |")
        denser, windows = denser_windows(placed, tiles, sides[side_name], rows, size, window["per_tile"])
        out.append(f"{denser} of the {side_name} side's {windows} windows of {size} x {size} tiles hold more slice "
                   f"cells a logic tile than the hot window.")
        out.append("")
        cells = window["cells"]
        out.append("Cells in the window by unit, with the part of that unit's own cells placed there and the "
                   "median column and row of all its cells: " + ", ".join(
            f"{name} {percent(count, cells)} ({percent(count, owned[name])}, {centres[name][0]}/{centres[name][1]})"
            for name, count in ranked(window["units"])[:shown]))
        out.append("")

    bands = lane_bands(placed)
    out.append("Lane bands (rows of each lane's multipliers and block RAMs) and their placed density:")
    out.append("")
    out.append("| Lane | rows | side | logic tiles | slice cells a logic tile | LUT bels used | FF bels used |")
    out.append("|---|---|---|---|---|---|---|")
    for owner, band in bands.items():
        side_name = "left" if owner.startswith("ch0") else "right"
        figures = density(placed, tiles, sides[side_name], band)
        out.append(f"| {owner} | {band[0]}-{band[1]} | {side_name} | {figures['tiles']} | {figures['per_tile']:.2f} | "
                   f"{100 * figures['comb']:.0f}% | {100 * figures['ff']:.0f}% |")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="run folder with nextpnr.log, placement.json and the heat maps")
    parser.add_argument("--netlist", required=True, help="synthesized scl_top.json of the run")
    parser.add_argument("--tilegrid", default=TILEGRID)
    parser.add_argument("--prefix", default="heat", help="--router2-heatmap prefix inside the folder")
    parser.add_argument("--after", type=int, nargs="+", default=[30], help="iterations after the turn to sum")
    parser.add_argument("--window", type=int, default=12, help="side of the hot window in tiles")
    parser.add_argument("--shown", type=int, default=8, help="units listed")
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist)
        print(report(arguments.folder, netlist, arguments.tilegrid, arguments.prefix, arguments.after,
                     arguments.window, arguments.shown))
    except HeatError as error:
        print(f"heat_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst paths of one clock in a routed run, each with the kind of its cause."""

import argparse
import json
import re
import sys
from collections import defaultdict

CLOCK = "clk_eng"
CLOCKS = ("clk_eng", "clk_pix")

# The detailed report only gives arrival times at register inputs, so the
# paths are traced in the SDF that nextpnr writes for the routed design
# (--no-pack --no-place --no-route --sdf). The worst path traced here must
# equal the report's critical path to the picosecond.
TOLERANCE = 0.002

# About one endpoint in a thousand arrives apart from the report, by up to
# 0.02 ns on a few LSR and carry arcs and by more on some short paths into
# the channel's window registers. Every endpoint that the report puts within
# the listed paths must agree to 0.02 ns, so that none is ranked wrongly.
PATH_TOLERANCE = 0.02

# A register input reached by several clocks has one arrival for each of
# them, but the report tags a net with the launch clock of its first entry
# only. All arrivals at a pin of the captured clock are kept, and the traced
# one must match one of them. The flywheel's registers take the source
# domain's start event flags, so on clk_pix this is common.

# The SDF gives the upper half of a carry pair the lower half's carry arcs,
# while nextpnr's own analysis (and its report) uses these.
UPPER_CARRY = {("FCI", "FCO"): 0.0, ("FCI", "F"): 0.293}

# Kind thresholds, in ns of routing and in tiles
LONG_ROUTE = 2.0
DETOUR_TILES = 20
CONTROL_FANOUT = 32
RESET_COPY = re.compile(r"reset_\w+\.g_copy")
CONTROL_PINS = ("CE", "LSR")
SHOWN_ROUTE = 0.3
BLOCKS = ("DP16KD", "MULT18X18D")

KINDS = {
    "a": "net between two units",
    "b": "RAM or multiplier output",
    "c": "high-fanout enable or control net",
    "d": "cell placed far from its neighbours",
    "-": "inside one unit",
}

# Pixel path groups, in the order they are tried
PIXEL_GROUPS = ("reset", "read address", "read data return", "output registers", "flywheel",
                "active set into port", "port to read stage", "line window loop", "row and late counters", "other")
ACTIVE_SET = re.compile(r"\.channel\.(h_start|out_width|out_height|line_len|frame_period)_p_")
WINDOW = re.compile(r"\.port\.(in_window|col_q|hcount)_")


class CauseError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    cell, _, pin = unescape(text).rpartition("/")
    if not cell:
        raise CauseError(f"unparsed SDF pin {text!r}")
    return cell, pin


def worst(triples):
    return max(int(value) for value in triples) / 1000.0


INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)")
SETUP = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) \((\d+):(\d+):(\d+)\)")
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]*)"\)')
INSTANCE = re.compile(r"\(INSTANCE ?(.*)\)")
SKIPPED = re.compile(r"\(?(DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)\b|\)+$")


class Design:
    def __init__(self):
        self.types = {}
        self.routes = defaultdict(list)
        self.arcs = defaultdict(list)
        self.setups = {}
        self.clock_pins = {}

    def fanout(self, pin):
        return len(self.routes.get(pin, ()))


def read_sdf(path, clock=CLOCK):
    design = Design()
    cell = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = INTERCONNECT.match(text)
            if match:
                source = split_pin(match.group(1))
                sink = split_pin(match.group(2))
                design.routes[source].append((sink, worst(match.groups()[2:])))
                if source[0] == f"$gbuf${clock}" and source[1] == "CLKO":
                    design.clock_pins[sink] = True
                continue
            match = IOPATH.match(text)
            if match:
                delay = worst(match.groups()[2:])
                if cell.endswith("$CCU2_COMB1"):
                    delay = UPPER_CARRY.get(match.group(1, 2), delay)
                design.arcs[(cell, match.group(1))].append(((cell, match.group(2)), delay))
                continue
            match = SETUP.match(text)
            if match:
                pin = (cell, match.group(1))
                setup = worst(match.groups()[2:])
                design.setups[pin] = (max(setup, design.setups.get(pin, (0.0,))[0]), (cell, match.group(2)))
                continue
            match = CELLTYPE.match(text)
            if match:
                kind = match.group(1)
                continue
            match = INSTANCE.match(text)
            if match:
                cell = unescape(match.group(1))
                design.types[cell] = kind
                continue
            if text and not SKIPPED.match(text):
                raise CauseError(f"{path}:{number}: unparsed line {text[:80]!r}")
    if not design.clock_pins:
        raise CauseError(f"{path}: no pin on the {clock} buffer")
    return design


def trace(design, clock=CLOCK):
    """Latest arrival at every pin reached from a register of the clock,
    with the pin it came from."""
    arrival = {}
    previous = {}
    for clock_pin in design.clock_pins:
        for out, delay in design.arcs.get(clock_pin, ()):
            if delay > arrival.get(out, -1.0):
                arrival[out] = delay
                previous[out] = (clock_pin, "clk-to-q", delay)

    # Kahn order over the cone of those launch pins
    def successors(pin):
        for sink, delay in design.routes.get(pin, ()):
            yield sink, "routing", delay
        if pin not in design.clock_pins:
            for out, delay in design.arcs.get(pin, ()):
                yield out, "logic", delay

    indegree = defaultdict(int)
    seen = set(arrival)
    stack = list(arrival)
    while stack:
        pin = stack.pop()
        for sink, _, _ in successors(pin):
            indegree[sink] += 1
            if sink not in seen:
                seen.add(sink)
                stack.append(sink)
    ready = [pin for pin in arrival if indegree[pin] == 0]
    done = 0
    while ready:
        pin = ready.pop()
        done += 1
        for sink, step, delay in successors(pin):
            if arrival[pin] + delay > arrival.get(sink, -1.0):
                arrival[sink] = arrival[pin] + delay
                previous[sink] = (pin, step, delay)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if done != len(seen):
        raise CauseError(f"combinational loop among {len(seen) - done} pins of the {clock} cone")
    return arrival, previous


def event(clock):
    return f"posedge $glbnet${clock}"


def read_report(path, clock=CLOCK):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise CauseError(f"{path}: {error}")
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise CauseError(f"{path}: no '{section}' section")
    edge = event(clock)
    paths = [entry for entry in report["critical_paths"]
             if entry.get("from") == edge and entry.get("to") == edge]
    if len(paths) != 1:
        raise CauseError(f"{path}: {len(paths)} critical paths of {clock}, expected one")
    try:
        critical = sum(float(step["delay"]) for step in paths[0]["path"])
        constraint = float(report["fmax"][f"$glbnet${clock}"]["constraint"])
        arrivals = defaultdict(list)
        names = {}
        for net in report["detailed_net_timings"]:
            names[(net["driver"], net["port"])] = net["net"]
            for endpoint in net["endpoints"]:
                if endpoint["event"] == edge:
                    arrivals[(endpoint["cell"], endpoint["port"])].append(float(endpoint["delay"][1]))
    except (KeyError, TypeError, ValueError, IndexError):
        raise CauseError(f"{path}: unparsed {clock} timing entry")
    if not arrivals:
        raise CauseError(f"{path}: no {clock} endpoint in the detailed timing")
    return critical, constraint, arrivals, names


def read_placement(path):
    try:
        with open(path) as handle:
            cells = json.load(handle)["modules"]["scl_top"]["cells"]
        places = {}
        for name, cell in cells.items():
            x, y, _ = cell["attributes"]["NEXTPNR_BEL"].split("/")
            places[name] = (int(x[1:]), int(y[1:]))
    except (OSError, json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise CauseError(f"{path}: unparsed placement ({error})")
    return places


def unit(cell):
    """The RTL unit of a cell: channel, sequencer, scheduler, engine, lane k,
    stripe, port k, bandbuf k and so on."""
    if cell.startswith("$nextpnr"):
        return None
    match = re.match(r"core\.channel\[(\d)\]\.channel\.(.*)$", cell)
    if not match:
        return cell.split(".")[0]
    channel, rest = match.groups()
    parts = rest.split(".")
    if len(parts) == 1:
        name = "channel"
    elif parts[0] == "sequencer" and parts[1] == "scheduler":
        name = "scheduler"
    elif parts[0] == "engine" and len(parts) > 2 and parts[2] == "u_lane":
        name = "lane " + re.sub(r"\D", "", parts[1])
    elif parts[0].startswith("port_slice") and len(parts) > 2:
        name = parts[1] + " " + re.sub(r"\D", "", parts[0])
    else:
        name = parts[0]
    return f"ch{channel} {name}"


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def steps_of(end, previous):
    steps = []
    pin = end
    while pin in previous:
        source, step, delay = previous[pin]
        steps.append((source, pin, step, delay))
        if step == "clk-to-q":
            break
        pin = source
    return list(reversed(steps))


def classify(steps, end, design, places):
    routes = [(source, sink, delay) for source, sink, step, delay in steps if step == "routing"]
    start_type = design.types.get(steps[0][0][0])
    multiplier = any(design.types.get(source[0]) == "MULT18X18D" for source, _, step, _ in steps if step == "logic")

    # cells whose input and output both run far, between neighbours close to each other
    long_routes = [route for route in routes if route[2] >= LONG_ROUTE]
    for into, out in zip(long_routes, long_routes[1:]):
        cells = (into[0][0], into[1][0], out[0][0], out[1][0])
        if any(design.types.get(cell) in BLOCKS for cell in cells[1:3]):
            continue
        before, here, there, after = (places.get(cell) for cell in cells)
        if None in (before, here, there, after):
            continue
        if distance(before, here) + distance(there, after) >= 2 * distance(before, after) + DETOUR_TILES:
            return "d", {"cell": cells[1], "at": here, "last": cells[2], "last_at": there,
                         "before": before, "after": after}

    for source, sink, delay in reversed(long_routes):
        fanout = design.fanout(source)
        reset = RESET_COPY.search(source[0])
        if fanout >= CONTROL_FANOUT and (sink[1] in CONTROL_PINS or reset):
            return "c", {"net": source, "fanout": fanout}
    if start_type in BLOCKS or multiplier:
        return "b", {"start": start_type, "multiplier": multiplier}

    between = [route for route in long_routes
               if None not in (unit(route[0][0]), unit(route[1][0])) and unit(route[0][0]) != unit(route[1][0])]
    if between:
        return "a", {"net": max(between, key=lambda route: route[2])[0]}
    return "-", {}


def bus(name):
    """A register's name without its bit, so that the bits of one bus count once."""
    return re.sub(r"(_\d+)?(\$\w+)?$", "", re.sub(r"\[\d+\]", "[]", name))


def pixel_group(steps, end, design):
    start = steps[0][0][0]
    start_unit = unit(start) or ""
    end_unit = unit(end[0]) or ""
    if re.search(r"(^| )(cfg_)?reset_", start_unit):
        return "reset"
    if " bandbuf " in start_unit:
        return "read address" if ".bandbuf.r1_" in start else "read data return"
    if design.types.get(end[0]) == "IOLOGIC":
        return "output registers"
    if end_unit.endswith(" flywheel"):
        return "flywheel"
    inside = (" port ", " bandbuf ")
    if ACTIVE_SET.search(start) and any(name in end_unit for name in inside):
        return "active set into port"
    line = (" port ", " written_sync ")
    if any(name in start_unit for name in line) and " bandbuf " in end_unit:
        return "port to read stage"
    if any(name in start_unit for name in line) and " port " in end_unit:
        return "line window loop" if WINDOW.search(start) else "row and late counters"
    return "other"


def shares(path):
    """Logic (clock to output, cells and setup) and routing of a path, in ns."""
    routing = sum(delay for _, _, step, delay in path["steps"] if step == "routing")
    return path["delay"] - routing, routing


def describe_pixel(path, design, names, places):
    start = path["steps"][0][0][0]
    end, pin = path["end"]
    logic, routing = shares(path)
    lines = [f"{path['delay']:6.2f} ns  {path['group']}  {start} {places.get(start)} -> {end}.{pin} {places.get(end)}"
             f"  logic {logic:.2f} routing {routing:.2f}"]
    for source, sink, step, delay in path["steps"]:
        if step == "routing" and delay >= SHOWN_ROUTE:
            lines.append(f"    {delay:5.2f} {unit(source[0])} {places.get(source[0])} -> {unit(sink[0])} "
                         f"{places.get(sink[0])}  {net_name(source, names)}  fanout {design.fanout(source)}"
                         f"  from {design.types.get(source[0])}")
    return lines


def pixel_summary(paths, places):
    """Count, worst delay, routing share, longest route and the widest
    start-to-end span in tiles of each pixel path group."""
    lines = []
    for group in PIXEL_GROUPS:
        members = [path for path in paths if path["group"] == group]
        if not members:
            continue
        routing = sum(shares(path)[1] for path in members)
        total = sum(path["delay"] for path in members)
        longest = max((delay for path in members for _, _, step, delay in path["steps"] if step == "routing"), default=0.0)
        spans = [distance(places[path["steps"][0][0][0]], places[path["end"][0]]) for path in members
                 if path["steps"][0][0][0] in places and path["end"][0] in places]
        span = f"{max(spans)} tiles" if spans else "unplaced"
        lines.append(f"group {group}: {len(members)} paths, worst {max(path['delay'] for path in members):.2f} ns, "
                     f"routing {routing / total:.0%}, longest route {longest:.2f} ns, widest span {span}")
    return lines


def matches(traced, values):
    return any(abs(traced - value) <= PATH_TOLERANCE for value in values)


def arrival_text(values):
    return ", ".join(f"{value:.3f}" for value in sorted(values, reverse=True))


def spread(points):
    """Median tile of a group of cells, with the range of the middle 80% in x and y."""
    if not points:
        return "none placed"
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    low, high = len(points) // 10, len(points) - 1 - len(points) // 10
    return (f"({xs[len(xs) // 2]}, {ys[len(ys) // 2]}) x {xs[low]}..{xs[high]} y {ys[low]}..{ys[high]}, "
            f"{len(points)} cells")


def pixel_places(design, places):
    """Where each port's pins, logic, read stage and band buffer RAMs were
    placed, and the channel's active set and flywheel."""
    lines = []
    for channel in range(2):
        prefix = f"core.channel[{channel}].channel."
        for port in range(4):
            slice_prefix = f"{prefix}port_slice[{port}]."
            pins = places.get(f"port_lv[{4 * channel + port}]$tr_io")
            logic = [place for name, place in places.items() if name.startswith(slice_prefix + "port.")]
            buffer = [(name, place) for name, place in places.items() if name.startswith(slice_prefix + "bandbuf.")]
            rams = sorted({place for name, place in buffer if design.types.get(name) == "DP16KD"})
            stage = [place for name, place in buffer if design.types.get(name) != "DP16KD"]
            rows = ", ".join(str(row) for row in sorted({y for _, y in rams}))
            columns = f"{min(x for x, _ in rams)}..{max(x for x, _ in rams)}" if rams else "-"
            lines.append(f"place ch{channel} port {port}: pins {pins}, port {spread(logic)}")
            lines.append(f"place ch{channel} port {port}: read stage {spread(stage)}, RAM rows {rows or '-'} x {columns}")
        active = [place for name, place in places.items() if ACTIVE_SET.search(name) and name.startswith(prefix)]
        flywheel = [place for name, place in places.items() if name.startswith(prefix + "flywheel.")]
        lines.append(f"place ch{channel} active set: {spread(active)}")
        lines.append(f"place ch{channel} flywheel: {spread(flywheel)}")
    return lines


def analyse(sdf, report, placement, count, clock=CLOCK):
    design = read_sdf(sdf, clock)
    critical, constraint, reported, names = read_report(report, clock)
    places = read_placement(placement)
    arrival, previous = trace(design, clock)

    endpoints = []
    for pin, (setup, clock_pin) in design.setups.items():
        if clock_pin in design.clock_pins and pin in arrival:
            endpoints.append((arrival[pin] + setup, pin))
    if not endpoints:
        raise CauseError(f"{sdf}: no {clock} endpoint")
    endpoints.sort(reverse=True)

    if abs(endpoints[0][0] - critical) > TOLERANCE:
        raise CauseError(f"{sdf}: worst {clock} path {endpoints[0][0]:.3f} ns, report {critical:.3f} ns")

    paths = []
    groups = set()
    for delay, end in endpoints:
        steps = steps_of(end, previous)
        group = (bus(steps[0][0][0]), bus(end[0]), end[1])
        if group in groups:
            continue
        groups.add(group)
        if end not in reported:
            raise CauseError(f"{sdf}: {end[0]}.{end[1]} has no arrival in the report")
        if not matches(arrival[end], reported[end]):
            raise CauseError(f"{sdf}: {end[0]}.{end[1]} traced at {arrival[end]:.3f} ns, report {arrival_text(reported[end])} ns")
        kind, detail = classify(steps, end, design, places)
        paths.append({"delay": delay, "end": end, "steps": steps, "kind": kind, "detail": detail})
        if len(paths) == count:
            break

    # A pin that no register of the clock reaches has only arrivals of other
    # clocks or of the reset pad (the reset copies' LSR), so it is counted
    # and left out of the comparison.
    unreached = 0
    if paths:
        shortest = min(path["delay"] for path in paths)
        for pin, values in reported.items():
            if pin not in design.setups or max(values) + design.setups[pin][0] < shortest - PATH_TOLERANCE:
                continue
            if pin not in arrival:
                unreached += 1
            elif not matches(arrival[pin], values):
                raise CauseError(f"{sdf}: {pin[0]}.{pin[1]} at {arrival_text(values)} ns in the report, "
                                 f"traced at {arrival[pin]:.3f} ns")

    period = 1000.0 / constraint
    failing = sum(1 for delay, _ in endpoints if delay > period)
    return design, names, places, paths, period, failing, unreached


def net_name(pin, names):
    return names.get(pin, f"{pin[0]}.{pin[1]}")


def describe(path, design, names, places):
    lines = []
    start = path["steps"][0][0]
    lines.append(f"{path['delay']:6.2f} ns  kind {path['kind']}  {start[0]} -> {path['end'][0]}.{path['end'][1]}")
    for source, sink, step, delay in path["steps"]:
        if step != "routing" or delay < SHOWN_ROUTE:
            continue
        lines.append(f"    {delay:5.2f} {unit(source[0])} {places.get(source[0])} -> {unit(sink[0])} "
                     f"{places.get(sink[0])}  {net_name(source, names)}  fanout {design.fanout(source)}"
                     f"  from {design.types.get(source[0])}")
    detail = path["detail"]
    if path["kind"] == "d":
        lines.append(f"    far cells {detail['cell']} at {detail['at']} to {detail['last']} at {detail['last_at']}, "
                     f"neighbours {detail['before']} and {detail['after']}")
    if path["kind"] == "c":
        lines.append(f"    control net {net_name(detail['net'], names)} fanout {detail['fanout']}")
    return lines


def block_rows(design, places):
    rows = sorted({places[name][1] for name, kind in design.types.items() if kind in BLOCKS and name in places})
    if not rows:
        raise CauseError("no RAM or multiplier in the placement")
    return rows


def crossings(paths, design, names, places):
    """Nets on the listed paths whose driver and load sit in different units,
    with the number of RAM or multiplier rows nearest to their loads."""
    rows = block_rows(design, places)
    found = {}
    for path in paths:
        for source, sink, step, delay in path["steps"]:
            if step != "routing" or None in (unit(source[0]), unit(sink[0])) or unit(source[0]) == unit(sink[0]):
                continue
            loads = [places[cell] for (cell, _), _ in design.routes[source] if cell in places]
            nearest = {min(rows, key=lambda row: abs(row - y)) for _, y in loads}
            name = net_name(source, names)
            entry = found.setdefault(name, {"from": unit(source[0]), "to": set(), "flop": design.types.get(source[0]) == "TRELLIS_FF",
                                            "fanout": design.fanout(source), "rows": len(nearest), "delay": 0.0})
            entry["to"].add(unit(sink[0]))
            entry["delay"] = max(entry["delay"], delay)
    return found


ITERATION = re.compile(r"^Info: +iter=(\d+) wires=\d+ overused=(\d+) overuse=\d+(?: tmgfail=(\d+))?")
ESTIMATE = re.compile(r"Max frequency for clock +'\$glbnet\$clk_eng': ([\d.]+) MHz")
SAMPLES = (1, 10, 20, 30, 50, 100, 200, 300)


def router(path):
    """Overused wires and failing arcs of router2 by iteration, with the
    placer's estimate of the engine clock before routing."""
    estimate = None
    iterations = []
    finished = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CauseError(f"{path}: {error}")
    for line in lines:
        match = ITERATION.match(line)
        if match:
            iterations.append(tuple(None if value is None else int(value) for value in match.groups()))
            continue
        match = ESTIMATE.search(line)
        if match and not iterations and estimate is None:
            estimate = match.group(1)
        if "Router2 time" in line:
            finished = True
    if estimate is None or not iterations:
        raise CauseError(f"{path}: no placer estimate or no router2 iteration")

    lowest = min(iterations, key=lambda entry: (entry[1], entry[0]))
    failing = [entry for entry in iterations if entry[2]]
    last = iterations[-1]
    samples = " ".join(f"{entry[0]}:{entry[1]}" + ("" if entry[2] is None else f"/{entry[2]}")
                       for entry in iterations if entry[0] in SAMPLES or entry in (lowest, last))
    first = f"{failing[0][0]} ({failing[0][2]} arcs)" if failing else "never" if last[2] is not None else "not logged"
    return (f"estimate {estimate} MHz, first failing arcs at {first}, fewest overused {lowest[1]} at {lowest[0]}, "
            f"last {last[1]} at {last[0]}, {'finished' if finished else 'not finished'}\n    {samples}")


def density(path, size=6):
    places = read_placement(path)
    grid = defaultdict(int)
    for x, y in places.values():
        grid[(x, y)] += 1
    sums = sorted((sum(grid.get((x + i, y + j), 0) for i in range(size) for j in range(size)), x, y)
                  for x in range(0, 127 - size) for y in range(0, 96 - size))
    top, x, y = sums[-1]
    percentile = sums[int(len(sums) * 0.99)][0]
    return f"{len(places)} cells, densest {size}x{size} tiles {top} cells at ({x}, {y}), 99th percentile {percentile}"


def stranded(path, far=30, shown=6):
    try:
        with open(path) as handle:
            summary = json.load(handle)
        cells = summary["stranded"]
        counts = defaultdict(lambda: [0, 0])
        for entry in cells:
            name = unit(entry["cell"]) or "nextpnr"
            counts[name][0] += 1
            counts[name][1] += entry["distance"] >= far
    except (OSError, json.JSONDecodeError, KeyError, TypeError) as error:
        raise CauseError(f"{path}: unparsed stranded cells ({error})")
    total_far = sum(count[1] for count in counts.values())
    worst = sorted(counts.items(), key=lambda item: -item[1][0])[:shown]
    units = ", ".join(f"{name} {count[0]} ({count[1]})" for name, count in worst)
    return (f"{len(cells)} of {summary['cells']} cells at least {summary['limit']} tiles from their neighbours, "
            f"{total_far} at least {far}\n    {units}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    paths_parser = commands.add_parser("paths", help="worst paths of one clock by kind")
    paths_parser.add_argument("--label", required=True)
    paths_parser.add_argument("--sdf", required=True)
    paths_parser.add_argument("--report", required=True)
    paths_parser.add_argument("--placement", required=True)
    paths_parser.add_argument("--paths", type=int, default=10)
    paths_parser.add_argument("--failing", action="store_true", help="only paths over the clock period")
    paths_parser.add_argument("--clock", choices=CLOCKS, default=CLOCK,
                              help="launch and capture clock (clk_pix paths are grouped by where they start and end)")
    router_parser = commands.add_parser("router", help="router2 overuse by iteration")
    router_parser.add_argument("logs", nargs="+")
    density_parser = commands.add_parser("density", help="densest placed windows")
    density_parser.add_argument("placements", nargs="+")
    stranded_parser = commands.add_parser("stranded", help="cells placed far from their neighbours, by unit")
    stranded_parser.add_argument("summaries", nargs="+")
    arguments = parser.parse_args()

    try:
        if arguments.command == "router":
            for log in arguments.logs:
                print(f"{log}: {router(log)}")
            return 0
        if arguments.command == "stranded":
            for summary in arguments.summaries:
                print(f"{summary}: {stranded(summary)}")
            return 0
        if arguments.command == "density":
            for placement in arguments.placements:
                print(f"{placement}: {density(placement)}")
            return 0
        design, names, places, paths, period, failing, unreached = analyse(
            arguments.sdf, arguments.report, arguments.placement, arguments.paths, arguments.clock)
        if arguments.failing:
            paths = [path for path in paths if path["delay"] > period]
        found = crossings(paths, design, names, places)
    except CauseError as error:
        print(f"cause_table: {error}", file=sys.stderr)
        return 1

    counts = defaultdict(int)
    for path in paths:
        if arguments.clock == "clk_pix":
            path["group"] = pixel_group(path["steps"], path["end"], design)
            counts[path["group"]] += 1
            print("\n".join(describe_pixel(path, design, names, places)))
        else:
            counts[path["kind"]] += 1
            print("\n".join(describe(path, design, names, places)))
    for name, entry in sorted(found.items(), key=lambda item: -item[1]["delay"]):
        print(f"crossing {entry['from']} -> {', '.join(sorted(entry['to']))}  {name}  "
              f"{'flop' if entry['flop'] else 'logic'}  fanout {entry['fanout']}  rows {entry['rows']}  {entry['delay']:.2f} ns")
    if arguments.clock == "clk_pix":
        print("\n".join(pixel_places(design, places)))
        print("\n".join(pixel_summary(paths, places)))
        summary = ", ".join(f"{group} {counts[group]}" for group in PIXEL_GROUPS if counts[group])
    else:
        summary = ", ".join(f"{kind} {counts[kind]}" for kind in KINDS if counts[kind])
    if unreached:
        print(f"{unreached} endpoints at or above the listed paths in the report are reached from no "
              f"{arguments.clock} register and were not compared")
    print(f"{arguments.label}: {len(paths)} paths, {summary or 'none'}, {failing} endpoints over {period:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())

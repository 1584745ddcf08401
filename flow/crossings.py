#!/usr/bin/env python3
"""Clock crossings of the synthesized design, each with its method and its routed delay."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import clocks

sys.setrecursionlimit(100000)

TABLE = Path(__file__).with_name("crossings.csv")
FIELDS = ["from", "to", "destination", "source", "method", "bound"]

# Cells that only pass a value on. A multiplier without registers is one.
COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "MULT18X18D"}
IGNORED = {"$scopeinfo"}

# Read-side pins of a DP16KD in pseudo dual-port (36-bit) mode, which nextpnr
# times against CLKB. Every other pin of such a block belongs to CLKA.
PDP_READ = {"OCEB", "CEB"} | {f"ADB{i}" for i in range(5, 14)}


class CrossingError(Exception):
    pass


def pattern(text):
    """Compile a name pattern in which only * and ? are wildcards, so brackets are literal.
    Alternatives are separated by " | "."""
    alternatives = [re.escape(part.strip()).replace(r"\*", ".*").replace(r"\?", ".")
                    for part in text.split(" | ")]
    return re.compile("(?:" + "|".join(alternatives) + ")")


# Netlist

def merge(reach, more):
    """Add the clocks of more to reach, where a timed path outranks memory contents."""
    for clock, how in more.items():
        if reach.get(clock) != "path":
            reach[clock] = how


class Netlist:
    def __init__(self, path, top="scl_top"):
        try:
            with open(path) as handle:
                design = json.load(handle)
            module = design["modules"][top]
            self.cells = module["cells"]
            netnames = module["netnames"]
            ports = module["ports"]
        except (OSError, json.JSONDecodeError, KeyError) as error:
            raise CrossingError(f"{path}: cannot read the netlist: {error!r}")

        self.clock_of_bit = {}
        for name, net in netnames.items():
            if name in clocks.CLOCKS:
                self.clock_of_bit[net["bits"][0]] = name
        missing = set(clocks.CLOCKS) - set(self.clock_of_bit.values())
        if missing:
            raise CrossingError(f"{path}: no net for clock {', '.join(sorted(missing))}")

        self.names_of_bit = defaultdict(list)
        for name, net in netnames.items():
            for bit in net["bits"]:
                if isinstance(bit, int) and not name.startswith("$"):
                    self.names_of_bit[bit].append(name)

        self.driver = {}
        self.users = defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))
        for name, port in ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("<pad>", name)
        self.memo = {}

    def clock(self, cell_name, pin):
        """Clock of a register pin, or None for an unconnected or constant clock."""
        cell = self.cells[cell_name]
        bit = cell["connections"].get(pin, ["0"])[0]
        if not isinstance(bit, int):
            return None
        if bit not in self.clock_of_bit:
            raise CrossingError(f"{cell_name}.{pin} is clocked by a net that is not one of the design clocks")
        return self.clock_of_bit[bit]

    def dp16kd_clock_pin(self, cell_name, pin):
        cell = self.cells[cell_name]
        widths = {int(str(cell["parameters"].get(f"DATA_WIDTH_{side}", "0")), 2) for side in "AB"}
        if 36 in widths:
            output = cell["port_directions"][pin] == "output"
            return "CLKB" if output or pin in PDP_READ else "CLKA"
        side = pin.rstrip("0123456789")[-1]
        if side not in "AB":
            raise CrossingError(f"{cell_name}.{pin}: no port side")
        return "CLK" + side

    def register_pins(self):
        """Every register input pin as (cell, pin, bit, clock, role)."""
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "TRELLIS_FF":
                clock = self.clock(name, "CLK")
                asynchronous = cell["parameters"].get("SRMODE") == "ASYNC"
                for pin, role in (("DI", "data"), ("CE", "enable"), ("LSR", "async reset" if asynchronous else "reset")):
                    for bit in connections.get(pin, []):
                        yield name, pin, bit, clock, role
            elif kind == "DP16KD":
                for pin, bits in connections.items():
                    if cell["port_directions"][pin] != "input" or pin in ("CLKA", "CLKB"):
                        continue
                    clock = self.clock(name, self.dp16kd_clock_pin(name, pin))
                    yield name, pin, bits[0], clock, "memory port"
            elif kind == "TRELLIS_DPR16X4":
                clock = self.clock(name, "WCK")
                for pin in ("DI", "WAD", "WRE"):
                    for index, bit in enumerate(connections[pin]):
                        yield name, f"{pin}{index}" if pin != "WRE" else pin, bit, clock, "memory write"
            elif kind == "ODDRX1F":
                clock = self.clock(name, "SCLK")
                for pin in ("D0", "D1", "RST"):
                    yield name, pin, connections[pin][0], clock, "output register"
            elif kind == "MULT18X18D":
                registered = [key for key, value in cell["parameters"].items()
                              if key.startswith("REG_") and str(value) not in ("NONE", "")]
                if registered:
                    raise CrossingError(f"{name}: registered multiplier ({', '.join(registered)}) is not handled")
            elif kind not in COMBINATIONAL | IGNORED | {"EHXPLLL", "TRELLIS_IO", "DELAYG"}:
                raise CrossingError(f"{name}: cell type {kind} is not handled")

    def launch(self, bit):
        """Clocks whose registers reach this bit, as {clock: kind}, where kind is
        'path' for a register and 'memory' for the contents of a LUT RAM.
        Pads give '<async>'. A PLL lock output gives nothing, as in nextpnr."""
        if not isinstance(bit, int):
            return {}
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = {}
        result = {}
        source = self.driver.get(bit)
        if source is not None:
            name, pin = source
            if name == "<pad>":
                result = {"<async>": "path"}
            else:
                cell = self.cells[name]
                kind = cell["type"]
                if kind == "TRELLIS_FF":
                    result = {self.clock(name, "CLK"): "path"}
                elif kind == "DP16KD":
                    result = {self.clock(name, self.dp16kd_clock_pin(name, pin)): "path"}
                elif kind == "TRELLIS_DPR16X4":
                    result = {self.clock(name, "WCK"): "memory"}
                    for address in cell["connections"]["RAD"]:
                        merge(result, self.launch(address))
                elif kind in COMBINATIONAL:
                    for port, bits in cell["connections"].items():
                        if cell["port_directions"][port] == "input":
                            for input_bit in bits:
                                merge(result, self.launch(input_bit))
                elif kind in ("EHXPLLL", "TRELLIS_IO", "DELAYG"):
                    result = {}
                else:
                    raise CrossingError(f"{name}: cell type {kind} drives a register input and is not handled")
        self.memo[bit] = result
        return result

    def aliases(self, cell_name):
        """Names a start cell answers to: its own, and for a flip-flop the net at
        its data input. Synthesis names a flip-flop after one of the nets it
        touches, which can lie in a neighbouring unit (a start flag of capture
        was named after the synchronizer its output feeds), while the data
        input stays in the unit that loads it."""
        names = [cell_name]
        cell = self.cells.get(cell_name)
        if cell is not None and cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"].get("DI", []):
                names.extend(self.names_of_bit.get(bit, []))
        return names

    def sources(self, bit, clock):
        """Start cells of one clock in the cone of a bit."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if clock not in self.launch(current):
                continue
            name, pin = self.driver[current]
            if name == "<pad>":
                found.add(f"<pad {pin}>")
                continue
            cell = self.cells[name]
            if cell["type"] in ("TRELLIS_FF", "DP16KD"):
                found.add(name)
            elif cell["type"] == "TRELLIS_DPR16X4":
                if self.clock(name, "WCK") == clock:
                    found.add(name)
                stack.extend(cell["connections"]["RAD"])
            else:
                for port, bits in cell["connections"].items():
                    if cell["port_directions"][port] == "input":
                        stack.extend(bits)
        return found

    def memories(self):
        """Block RAMs written on one clock and read on another, as (cell, write clock, read clock)."""
        for name, cell in self.cells.items():
            if cell["type"] != "DP16KD":
                continue
            connections = cell["connections"]
            writers = set()
            readers = set()
            for side in "AB":
                enable = connections.get(f"WE{side}", ["0"])[0]
                if isinstance(enable, int) or enable == "1":
                    writers.add(self.clock(name, self.dp16kd_clock_pin(name, f"WE{side}")))
                outputs = [bit for pin, bits in connections.items() for bit in bits
                           if pin.startswith("DO") and isinstance(bit, int) and self.users.get(bit)
                           and self.dp16kd_clock_pin(name, pin) == f"CLK{side}"]
                if outputs:
                    readers.add(self.clock(name, f"CLK{side}"))
            for write in writers:
                for read in readers:
                    if write is not None and read is not None and write != read:
                        yield name, write, read


class Crossing:
    def __init__(self, destination, pin, role, launch, capture, kind, sources, domains):
        self.destination = destination
        self.pin = pin
        self.role = role
        self.launch = launch
        self.capture = capture
        self.kind = kind
        self.sources = sources
        # Clocks, pads included, that reach this pin: nextpnr gives one arrival for each.
        self.domains = domains
        self.aliases = {source: [source] for source in sources}
        self.row = None


class Bound:
    """Routed delay of one crossing in one run."""

    def __init__(self, result, delay=None, exact=None, limit=None):
        self.result = result
        self.delay = delay
        self.exact = exact
        self.limit = limit


def find_crossings(netlist):
    crossings = []
    for name, pin, bit, capture, role in netlist.register_pins():
        if capture is None:
            continue
        reach = netlist.launch(bit)
        for launch, kind in sorted(reach.items()):
            if launch in (capture, "<async>"):
                continue
            sources = netlist.sources(bit, launch)
            timed = {clock for clock, how in reach.items() if how == "path"}
            crossing = Crossing(name, pin, role, launch, capture, kind, sorted(sources), timed)
            crossing.aliases = {source: netlist.aliases(source) for source in crossing.sources}
            crossings.append(crossing)
    for name, write, read in netlist.memories():
        crossings.append(Crossing(name, "array", "memory", write, read, "memory", [name], set()))
    return crossings


# Method table

def read_table(path=TABLE):
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CrossingError(f"{path}: {error}")
    rows = list(csv.DictReader(lines))
    if not rows or list(rows[0].keys()) != FIELDS:
        raise CrossingError(f"{path}: expected the columns {', '.join(FIELDS)}")
    for number, row in enumerate(rows, 1):
        if any(not (row[field] or "").strip() for field in FIELDS):
            raise CrossingError(f"{path}: row {number} has an empty field")
        if row["bound"] not in ("period", "none"):
            raise CrossingError(f"{path}: row {number}: bound must be 'period' or 'none', not {row['bound']!r}")
        row["number"] = number
        row["patterns"] = {field: pattern(row[field]) for field in ("from", "to", "destination", "source")}
    return rows


def assign_methods(crossings, rows):
    """Give each crossing its table row. Returns the problems found."""
    problems = []
    used = set()
    for crossing in crossings:
        for row in rows:
            match = row["patterns"]
            if (match["from"].fullmatch(crossing.launch) and match["to"].fullmatch(crossing.capture)
                    and match["destination"].fullmatch(crossing.destination)
                    and all(any(match["source"].fullmatch(alias) for alias in crossing.aliases[source])
                            for source in crossing.sources)):
                crossing.row = row
                used.add(row["number"])
                break
        else:
            problems.append(f"{crossing.launch} -> {crossing.capture}: {crossing.destination}.{crossing.pin} "
                            f"({crossing.role}, from {', '.join(crossing.sources[:3])}"
                            f"{' ...' if len(crossing.sources) > 3 else ''}) has no listed method")
    for row in rows:
        if row["number"] not in used:
            problems.append(f"table row {row['number']} ({row['destination']}) matches no crossing")
    return problems


# Routed delays

def report_pins(crossing):
    """Names under which nextpnr reports the destination pin, and how many of
    them it reports. nextpnr splits a LUT RAM into four cells, one for each
    data bit, and each of them takes the write address and enable."""
    if crossing.role == "data":
        return [(crossing.destination, "DI"), (crossing.destination, "M")], 1
    if crossing.role == "memory write":
        cells = [f"{crossing.destination}$DPRAM_COMB{index}" for index in range(4)]
        if crossing.pin.startswith("DI"):
            return [(cells[int(crossing.pin[2:])], "WD")], 1
        return [(cell, crossing.pin) for cell in cells], 4
    return [(crossing.destination, crossing.pin)], 1


def read_arrivals(report, path):
    """Arrival times at each register input as {(cell, pin): [(min, max), ...]}."""
    if "detailed_net_timings" not in report:
        raise CrossingError(f"{path}: no 'detailed_net_timings' section, so nextpnr ran without "
                            "--detailed-timing-report")
    arrivals = defaultdict(list)
    try:
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                low, high = endpoint["delay"]
                arrivals[(endpoint["cell"], endpoint["port"])].append((float(low), float(high)))
    except (KeyError, TypeError, ValueError) as error:
        raise CrossingError(f"{path}: unparsed detailed net timing entry: {error!r}")
    return arrivals


def bound_crossings(crossings, arrivals, constraints):
    """Routed delay of each crossing against its bound, as a list of Bound in the
    order of crossings, and the problems found.

    nextpnr gives one arrival at a register input for each clock that reaches
    it but does not say which clock each one belongs to. A pin reached by one
    other clock alone has an exact delay, and a pin that its own clock reaches
    too is bounded by the largest of its arrivals."""
    bounds = []
    problems = []
    for crossing in crossings:
        name = f"{crossing.destination}.{crossing.pin}"
        if crossing.row is None:
            bounds.append(Bound("UNLISTED"))
            continue
        if crossing.kind == "memory" or crossing.row["bound"] == "none":
            if crossing.kind == "memory" and crossing.row["bound"] == "none":
                bounds.append(Bound("not timed"))
            else:
                bounds.append(Bound("FAILED"))
                problems.append(f"{name}: table row {crossing.row['number']} gives the bound "
                                f"'{crossing.row['bound']}' to a crossing through {crossing.kind}")
            continue
        pins, copies = report_pins(crossing)
        found = [entry for key in pins for entry in arrivals.get(key, [])]
        if not found:
            bounds.append(Bound("MISSING"))
            problems.append(f"{name}: no routed arrival in the report")
            continue
        if len(found) != copies * len(crossing.domains):
            bounds.append(Bound("MISMATCH"))
            problems.append(f"{name}: {len(found)} arrivals in the report, but {copies * len(crossing.domains)} "
                            f"expected from the {len(crossing.domains)} clocks that reach it in the netlist")
            continue
        delay = max(high for _, high in found)
        exact = len(crossing.domains) == 1
        limit = 1000.0 / constraints[crossing.capture]
        if delay < limit:
            bounds.append(Bound("met", delay, exact, limit))
        else:
            bounds.append(Bound("EXCEEDED", delay, exact, limit))
            problems.append(f"{crossing.launch} -> {crossing.capture}: {name} routed delay {delay:.2f} ns "
                            f"is not below its bound {limit:.2f} ns")
    return bounds, problems


def check_worst_paths(crossings, report, path):
    """Each clock pair's worst path in nextpnr's own report must end at a listed crossing."""
    ends = defaultdict(set)
    for crossing in crossings:
        for cell, _ in report_pins(crossing)[0]:
            ends[(crossing.launch, crossing.capture)].add(cell)
    problems = []
    for entry in report.get("critical_paths", []):
        try:
            launch, capture = (clocks.clock_name(entry[side].partition(" ")[2]) for side in ("from", "to"))
            end = entry["path"][-1]["to"]["cell"] if entry["path"] else None
        except (KeyError, TypeError, IndexError, AttributeError):
            raise CrossingError(f"{path}: unparsed critical path entry")
        if not launch or not capture or launch == capture:
            continue
        if end not in ends.get((launch, capture), ()):
            problems.append(f"nextpnr's worst {launch} -> {capture} path ends at {end}, "
                            "which is not a listed crossing")
    return problems


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise CrossingError(f"{path}: {error}")


# Listing

# Indices folded into one line of the listing
FOLD = [(re.compile(r"_TRELLIS_FF_Q(_\d+)?$"), ""), (re.compile(r"\.mem\.\d+\.\d+$"), ".mem"),
        (re.compile(r"(g_copy|g_bank|block)\[\d+\]"), r"\1[*]")]


def group_name(crossing):
    name = crossing.destination
    for expression, replacement in FOLD:
        name = expression.sub(replacement, name)
    if crossing.role == "memory port":
        name += "." + crossing.pin.rstrip("0123456789")
    return name


def summarize(crossings):
    """One line per destination register group, in table order."""
    groups = {}
    for crossing in crossings:
        key = (crossing.row["number"] if crossing.row else 0, crossing.launch, crossing.capture,
               group_name(crossing), crossing.role)
        groups.setdefault(key, []).append(crossing)
    return [(key, groups[key]) for key in sorted(groups)]


def print_listing(crossings, bounds=None):
    print(f"{'row':>3} {'from':<9} {'to':<9} {'count':>5} {'delay ns':>8} {'bound ns':>8}  {'result':<9} destination")
    index = {id(crossing): number for number, crossing in enumerate(crossings)}
    for (number, launch, capture, name, role), members in summarize(crossings):
        delay_text = bound_text = "-"
        if bounds is None:
            result = "listed" if number else "UNLISTED"
        else:
            mine = [bounds[index[id(member)]] for member in members]
            timed = [bound for bound in mine if bound.delay is not None]
            if timed:
                worst = max(timed, key=lambda bound: bound.delay)
                delay_text = f"{worst.delay:.2f}" + ("" if worst.exact else "+")
                bound_text = f"{worst.limit:.2f}"
            failed = sorted({bound.result for bound in mine} - {"met", "not timed"})
            result = failed[0] if failed else ("met" if timed else "not timed")
        print(f"{number or '-':>3} {launch:<9} {capture:<9} {len(members):>5} {delay_text:>8} {bound_text:>8}  "
              f"{result:<9} {name} ({role})")
    if bounds is not None:
        print("+ bounded by the largest arrival at a register input that its own clock reaches too")


def print_methods(crossings, rows, bounds=None):
    print()
    print(f"{'row':>3} {'count':>5} {'exact':>5} {'margin':>7}  method")
    members = defaultdict(list)
    for number, crossing in enumerate(crossings):
        if crossing.row:
            members[crossing.row["number"]].append(None if bounds is None else bounds[number])
    for row in rows:
        mine = members.get(row["number"], [])
        timed = [bound for bound in mine if bound is not None and bound.delay is not None]
        exact = str(sum(1 for bound in timed if bound.exact)) if bounds is not None else "-"
        margin = f"{min(bound.limit - bound.delay for bound in timed):7.2f}" if timed else f"{'-':>7}"
        print(f"{row['number']:>3} {len(mine):>5} {exact:>5} {margin}  {row['method']}")


class Listing:
    """Crossings of a netlist with their table rows."""

    def __init__(self, netlist_path, table_path=TABLE):
        self.crossings = find_crossings(Netlist(netlist_path))
        self.rows = read_table(table_path)
        self.problems = assign_methods(self.crossings, self.rows)

    def bound(self, report_path, constraints=clocks.CLOCKS):
        """Bound every crossing in one routed run: (bounds, problems)."""
        report = read_report(report_path)
        bounds, problems = bound_crossings(self.crossings, read_arrivals(report, report_path), constraints)
        problems += check_worst_paths(self.crossings, report, report_path)
        return bounds, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist (Yosys JSON)")
    parser.add_argument("--report", help="nextpnr report written with --detailed-timing-report")
    parser.add_argument("--table", default=TABLE)
    args = parser.parse_args()
    try:
        listing = Listing(args.netlist, args.table)
        bounds, problems = listing.bound(args.report) if args.report else (None, [])
    except CrossingError as error:
        print(f"crossings: {error}", file=sys.stderr)
        return 1
    print_listing(listing.crossings, bounds)
    print_methods(listing.crossings, listing.rows, bounds)
    problems = listing.problems + problems
    for problem in problems:
        print(f"crossings: {problem}", file=sys.stderr)
    print(f"crossings: {len(listing.crossings)} crossings in {len(listing.rows)} table rows, "
          f"{len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

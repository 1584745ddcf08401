"""Copy of the synth_ecp5 JSON with planted faults, for the failing runs.

A fault NET[BIT]=VALUE gives the flip-flop that drives that bit a data input
of VALUE: open (an undriven net), 0 or 1. A flip-flop tied to 0 or 1 also
loses its enable. A clock fault NET[BIT]=stopped ties the clock input of the
ODDR that drives the bit to 0.
"""

import argparse
import json
import re
import sys

FAULT = re.compile(r"^(?P<net>.+?)(\[(?P<bit>\d+)\])?=(?P<value>open|0|1|stopped)$")


def bit_of(module, net, index):
    for table in (module["ports"], module["netnames"]):
        if net in table:
            bits = table[net]["bits"]
            if index >= len(bits):
                raise SystemExit(f"{net} has {len(bits)} bits")
            return bits[index]
    raise SystemExit(f"no net {net}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json")
    parser.add_argument("output")
    parser.add_argument("faults", nargs="+", help="NET[BIT]=open, 0, 1 or stopped")
    args = parser.parse_args(argv)

    with open(args.json) as handle:
        design = json.load(handle)
    module = design["modules"]["scl_top"]
    next_bit = 1 + max(bit for cell in module["cells"].values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))

    for fault in args.faults:
        match = FAULT.match(fault)
        if not match:
            raise SystemExit(f"cannot read the fault {fault}")
        bit = bit_of(module, match["net"], int(match["bit"] or 0))
        value = match["value"]
        kind, pin = ("ODDRX1F", "SCLK") if value == "stopped" else ("TRELLIS_FF", "DI")
        drivers = [(name, cell) for name, cell in module["cells"].items()
                   if cell["type"] == kind and bit in cell["connections"].get("Q", [])]
        if len(drivers) != 1:
            raise SystemExit(f"{fault}: {len(drivers)} {kind} cells drive bit {bit}")
        name, cell = drivers[0]
        if value == "open":
            cell["connections"][pin] = [next_bit]
            next_bit += 1
        else:
            cell["connections"][pin] = ["0" if value in ("0", "stopped") else value]
        if value in ("0", "1"):
            # Enabled on every clock, so the bit holds the value whenever
            # it is out of reset
            cell["parameters"]["CEMUX"] = "1 "
            cell["connections"].pop("CE", None)
            cell["port_directions"].pop("CE", None)
        print(f"{fault}: {kind} {name} {pin} now {cell['connections'][pin][0]}")

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())

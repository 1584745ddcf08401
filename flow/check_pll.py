#!/usr/bin/env python3
"""Check the dividers, feedback and loop settings of both PLLs in a routed configuration."""

import argparse
import json
import re
import sys

import clocks

# Clock plan, by PLL cell. The configuration tile group is named after the
# PLL's main tile, which sits one column outside its BEL.
PLLS = {
    "pll_engine": {
        "bel": "X1/Y4/EHXPLL_UL",
        "tile": "MIB_R4C0:PLL0_UL",
        "reference": "osc_a",
        "outputs": {"CLKOP": "clk_eng"},
        "divider": {"CLKI_DIV": 1, "CLKFB_DIV": 1, "CLKOP_DIV": 6, "CLKOS_DIV": 20},
        "feedback": "INT_OS",
    },
    "pll_pixel": {
        "bel": "X125/Y4/EHXPLL_UR",
        "tile": "MIB_R4C126:PLL0_UR",
        "reference": "osc_b",
        "outputs": {"CLKOP": "clk_pix", "CLKOS": "clk_reg"},
        "divider": {"CLKI_DIV": 1, "CLKFB_DIV": 1, "CLKOP_DIV": 8, "CLKOS_DIV": 22},
        "feedback": "CLKOS",
    },
}

# Loop settings as the Project Trellis calculator writes them, the same for
# every configuration
LOOP = {"ICP_CURRENT": 12, "LPF_RESISTOR": 8, "MFG_ENABLE_FILTEROPAMP": 1, "MFG_GMCREF_SEL": 2}

ENUMS = {"MODE": "EHXPLLL", "CLKOP_ENABLE": "ENABLED", "CLKOS_ENABLE": "ENABLED",
         "OUTDIVIDER_MUXA": "DIVA", "OUTDIVIDER_MUXB": "DIVB"}

# Source of CLKFB in the PLL tile, and the cell port that drives the CLKFB net
FEEDBACK = {
    "INT_OS": (r"CLKINTFB", "CLKINTFB"),
    "CLKOS": (r"JCLKFB\d", "CLKOS"),
}

# The lower phase detector limit of the secondary copies of the data sheet,
# the stricter of the two readings
PFD_MHZ = (10.0, 400.0)
VCO_MHZ = (400.0, 800.0)

SECTION = re.compile(r"\.(device|comment|sysconfig|tile|tile_group|bram_init)( .*)?")
SETTING = re.compile(r"(arc|word|enum|unknown): \S+( \S+)?")
BRAM = re.compile(r"[0-9a-f]{3}( [0-9a-f]{3})*")


class ConfigError(Exception):
    pass


def read_config(path):
    """Arcs of every tile and settings of every tile group, by tile name."""
    arcs = {}
    groups = {}
    device = None
    section = None
    body = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            match = SECTION.fullmatch(line)
            if match:
                kind, rest = match.group(1), (match.group(2) or "").split()
                section = kind
                if kind == "device":
                    device = rest[0] if rest else None
                elif kind == "tile":
                    body = arcs.setdefault(rest[0], {"arc": [], "word": {}, "enum": {}})
                elif kind == "tile_group":
                    body = {"arc": [], "word": {}, "enum": {}}
                    for tile in rest:
                        groups[tile] = body
                continue
            if section in ("tile", "tile_group") and SETTING.fullmatch(line):
                kind, fields = line.split(": ", 1)
                fields = fields.split()
                if kind == "arc":
                    body["arc"].append(tuple(fields))
                elif kind in ("word", "enum"):
                    body[kind][fields[0]] = fields[1]
                continue
            if section == "bram_init" and BRAM.fullmatch(line):
                continue
            raise ConfigError(f"{path}:{number}: unparsed line {line[:60]!r}")
    if device != "LFE5U-85F":
        raise ConfigError(f"{path}: device {device}, expected LFE5U-85F")
    return arcs, groups


def word(settings, name):
    bits = settings["word"].get(name)
    if bits is None or not re.fullmatch(r"[01]+", bits):
        raise ConfigError(f"no word {name}")
    return int(bits, 2)


def check_pll(cell, plan, arcs, groups, design):
    errors = []
    tile = plan["tile"]
    settings = groups.get(tile)
    if settings is None:
        return [f"{cell}: no PLL configuration for tile {tile}"]

    # Dividers, stored less one, and phases
    try:
        found = {name: word(settings, name) + 1 for name in plan["divider"]}
        for name, value in plan["divider"].items():
            if found[name] != value:
                errors.append(f"{cell}: {name} {found[name]}, expected {value}")
        for output in ("CLKOP", "CLKOS"):
            cphase = word(settings, f"{output}_CPHASE")
            fphase = word(settings, f"{output}_FPHASE")
            if cphase != plan["divider"][f"{output}_DIV"] - 1 or fphase != 0:
                errors.append(f"{cell}: {output} phase {cphase}, {fphase}, expected "
                              f"{plan['divider'][output + '_DIV'] - 1}, 0")
        loop = {name: word(settings, name) for name in LOOP}
    except ConfigError as error:
        return errors + [f"{cell}: {error}"]
    for name, value in LOOP.items():
        if loop[name] != value:
            errors.append(f"{cell}: {name} {loop[name]}, expected {value}")

    # Enables, output muxes and feedback path
    for name, value in {**ENUMS, "FEEDBK_PATH": plan["feedback"]}.items():
        if name not in settings["enum"]:
            errors.append(f"{cell}: no setting {name}")
        elif settings["enum"][name] != value:
            errors.append(f"{cell}: {name} {settings['enum'][name]}, expected {value}")

    # External CLKOP and CLKOS feedback share one encoding, so the CLKFB mux in
    # the PLL tile and the net on CLKFB in the routed design decide the source.
    source_wire, source_port = FEEDBACK[plan["feedback"]]
    clkfb = [source for sink, source in arcs.get(tile, {"arc": []})["arc"] if sink.split("_", 1)[-1] == "CLKFB"]
    if len(clkfb) != 1:
        errors.append(f"{cell}: {len(clkfb)} arcs into CLKFB in tile {tile}, expected 1")
    elif not re.fullmatch(rf"[NSEW]\d_{source_wire}|{source_wire}", clkfb[0]):
        errors.append(f"{cell}: CLKFB from {clkfb[0]}, expected {source_wire}")
    routed = design.get(cell)
    if routed is None:
        errors.append(f"{cell}: not in the routed design")
    else:
        bel = routed.get("attributes", {}).get("NEXTPNR_BEL")
        if bel != plan["bel"]:
            errors.append(f"{cell}: placed at {bel}, expected {plan['bel']}")
        connections = routed.get("connections", {})
        feedback_net = connections.get("CLKFB")
        if not feedback_net or feedback_net != connections.get(source_port):
            errors.append(f"{cell}: CLKFB is not driven by its own {source_port}")

    # Frequencies at the constraint
    pfd = clocks.REFERENCES[plan["reference"]] / found["CLKI_DIV"]
    path = settings["enum"].get("FEEDBK_PATH", plan["feedback"])
    feedback_divider = found["CLKOS_DIV"] if path.endswith("OS") else found["CLKOP_DIV"]
    vco = pfd * found["CLKFB_DIV"] * feedback_divider
    if not PFD_MHZ[0] <= pfd <= PFD_MHZ[1]:
        errors.append(f"{cell}: phase detector at {pfd:.5f} MHz, outside {PFD_MHZ[0]} to {PFD_MHZ[1]} MHz")
    if not VCO_MHZ[0] <= vco <= VCO_MHZ[1]:
        errors.append(f"{cell}: VCO at {vco:.3f} MHz, outside {VCO_MHZ[0]} to {VCO_MHZ[1]} MHz")
    for output, clock in plan["outputs"].items():
        mhz = vco / found[f"{output}_DIV"]
        if abs(mhz - clocks.CLOCKS[clock]) > 1e-4:
            errors.append(f"{cell}: {output} at {mhz:.5f} MHz, {clock} is {clocks.CLOCKS[clock]} MHz")

    if not errors:
        print(f"PLL {cell:<10} {tile:<18} CLKI_DIV {found['CLKI_DIV']}, CLKFB_DIV {found['CLKFB_DIV']}, "
              f"CLKOP_DIV {found['CLKOP_DIV']}, CLKOS_DIV {found['CLKOS_DIV']}, feedback {plan['feedback']} "
              f"(CLKFB from {clkfb[0]}), PFD {pfd:.5f} MHz, VCO {vco:.3f} MHz")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="textcfg written by nextpnr --textcfg")
    parser.add_argument("routed", help="routed design written by nextpnr --write")
    args = parser.parse_args()
    try:
        arcs, groups = read_config(args.config)
        with open(args.routed) as handle:
            module = next(iter(json.load(handle)["modules"].values()))
        design = {name: cell for name, cell in module["cells"].items() if cell.get("type") == "EHXPLLL"}
        errors = []
        for cell, plan in PLLS.items():
            errors += check_pll(cell, plan, arcs, groups, design)
        for cell in sorted(set(design) - set(PLLS)):
            errors.append(f"unexpected PLL {cell}")
    except (OSError, ValueError, KeyError, StopIteration, ConfigError) as error:
        errors = [f"cannot read results: {error}"]
    for error in errors:
        print(f"check_pll: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

"""Flat Verilog of the synth_ecp5 JSON, for four-state runs in Icarus.

Each LUT4 becomes a primitive whose table is the four-state value of Yosys's
LUT4 model (a mux tree selected by D, C, B and A), and each carry cell four
such primitives. Flip-flops that share clock, reset and enable are assigned
together with the statements of Yosys's TRELLIS_FF model. Block RAMs,
multipliers, LUT RAMs, PLLs, ODDRs and input delays stay instances of their
usual models. A domain whose flip-flops see no input change costs Icarus
almost nothing on its clock edges, which is where most of the speed-up over
the netlist of write_verilog comes from.
"""

import argparse
import itertools
import json
import re
import sys
from collections import defaultdict

X = "x"
VALUES = (0, 1, X)
BITS = re.compile(r"^[01xz]+$")
CHUNK = 256

KEPT_CELLS = {"DP16KD", "MULT18X18D", "EHXPLLL", "ODDRX1F", "DELAYG", "TRELLIS_DPR16X4"}

# Outputs that follow their inputs at once, and outputs that can change in the
# time step of a clock edge before the flip-flops have taken it
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "MULT18X18D", "TRELLIS_DPR16X4", "DELAYG", "TRELLIS_IO"}
EARLY_OUTPUTS = {"EHXPLLL", "ODDRX1F"}


# Four-state operators of Verilog, on 0, 1 and x (z acts as x in all of them)

def select(condition, high, low):
    if condition == 1:
        return high
    if condition == 0:
        return low
    return high if high == low and high != X else X


def bit_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def bit_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def bit_not(a):
    return X if a == X else 1 - a


def bit_xor(a, b):
    return X if X in (a, b) else a ^ b


def lut(init, inputs):
    """Yosys's LUT4 and LUT2: the last input selects first."""
    table = [(init >> i) & 1 for i in range(1 << len(inputs))]
    for value in reversed(inputs):
        half = len(table) // 2
        table = [select(value, table[half + i], table[i]) for i in range(half)]
    return table[0]


def carry_half(init, inject, a, b, c, d, carry_in):
    """Sum and carry of one half of CCU2C, as in Yosys's model."""
    lut4 = lut(init, [a, b, c, d])
    lut2 = lut(init & 15, [a, b])
    gated_carry = 0 if inject else carry_in
    gated_lut2 = 0 if inject else lut2
    total = bit_xor(lut4, gated_carry)
    carry = bit_or(bit_and(bit_not(lut4), gated_lut2), bit_and(lut4, carry_in))
    return total, carry


def primitive(name, inputs, function):
    symbol = {0: "0", 1: "1", X: "x"}
    lines = [f"primitive {name} (z, {', '.join(inputs)});",
             "    output z;", f"    input {', '.join(inputs)};", "    table"]
    for values in itertools.product(VALUES, repeat=len(inputs)):
        lines.append("        " + " ".join(symbol[v] for v in values) + " : " + symbol[function(*values)] + ";")
    lines += ["    endtable", "endprimitive", ""]
    return "\n".join(lines)


def parameter_value(value):
    if isinstance(value, int):
        return str(value)
    if BITS.match(value):
        return f"{len(value)}'b{value}"
    if value.endswith(" ") and BITS.match(value[:-1]):
        value = value[:-1]
    return '"' + value.replace('"', '\\"') + '"'


def string_parameter(parameters, name, default):
    value = parameters.get(name, default)
    return value[:-1] if value.endswith(" ") else value


class Netlist:
    def __init__(self, module):
        self.module = module
        self.used = set()
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and bit not in self.port_bits:
                    width = len(port["bits"])
                    self.port_bits[bit] = name if width == 1 else f"{name}[{index}]"

    def name(self, bit):
        if isinstance(bit, str):
            return {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}[bit]
        if bit in self.port_bits and self.module["ports"][self.port_bits[bit].split("[")[0]]["direction"] == "input":
            return self.port_bits[bit]
        return f"n{bit}"

    def net(self, bit):
        name = self.name(bit)
        if name == f"n{bit}":
            self.used.add(bit)
        return name

    def pin(self, cell, name):
        bits = cell["connections"].get(name)
        if not bits:
            return "1'bz"
        return self.net(bits[0])


def early_nets(module):
    """Nets that can change in the active region of a clock edge: the pins,
    the PLL and ODDR outputs, every flip-flop clock, and whatever logic they
    reach without passing a flip-flop or a block RAM register."""
    cells = module["cells"]
    early = {bit for port in module["ports"].values() for bit in port["bits"] if isinstance(bit, int)}
    readers = defaultdict(list)
    for cell in cells.values():
        directions = cell.get("port_directions", {})
        outputs = [bit for pin, bits in cell["connections"].items() if directions.get(pin) == "output"
                   for bit in bits if isinstance(bit, int)]
        if cell["type"] in EARLY_OUTPUTS:
            early.update(outputs)
        if cell["type"] == "TRELLIS_FF":
            early.update(bit for bit in cell["connections"]["CLK"] if isinstance(bit, int))
        if cell["type"] in COMBINATIONAL:
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            readers[bit].append(outputs)
    pending = list(early)
    while pending:
        bit = pending.pop()
        for outputs in readers.get(bit, ()):
            for output in outputs:
                if output not in early:
                    early.add(output)
                    pending.append(output)
    return early


def convert(module, out, chunk_size=CHUNK, module_name="scl_top"):
    netlist = Netlist(module)
    cells = module["cells"]
    kinds = defaultdict(int)
    body = []
    registers = set()
    wires = set()
    primitives = {}
    groups = defaultdict(list)
    early = {netlist.name(bit) for bit in early_nets(module)}

    def output_net(bit):
        if isinstance(bit, int):
            wires.add(bit)
        return netlist.net(bit)

    for name, cell in sorted(cells.items()):
        kind = cell["type"]
        kinds[kind] += 1
        parameters = cell["parameters"]
        if kind == "$scopeinfo":
            continue

        if kind == "LUT4":
            init = int(parameters["INIT"], 2)
            primitive_name = f"lut4_{init:04x}"
            if primitive_name not in primitives:
                primitives[primitive_name] = primitive(
                    primitive_name, ["a", "b", "c", "d"],
                    lambda a, b, c, d, init=init: lut(init, [a, b, c, d]))
            inputs = ", ".join(netlist.pin(cell, pin) for pin in "ABCD")
            body.append(f"    {primitive_name} c{len(body)} ({output_net(cell['connections']['Z'][0])}, {inputs});")

        elif kind in ("PFUMX", "L6MUX21"):
            high, low, choose = ("ALUT", "BLUT", "C0") if kind == "PFUMX" else ("D1", "D0", "SD")
            body.append(f"    assign {output_net(cell['connections']['Z'][0])} = {netlist.pin(cell, choose)} ? "
                        f"{netlist.pin(cell, high)} : {netlist.pin(cell, low)};")

        elif kind == "CCU2C":
            carry_net = f"n{cell['connections']['COUT'][0]}_half" if cell["connections"].get("COUT") \
                else f"carry_half_{len(body)}"
            carry_in = netlist.pin(cell, "CIN")
            for half in (0, 1):
                init = int(parameters[f"INIT{half}"], 2)
                inject = string_parameter(parameters, f"INJECT1_{half}", "YES") == "YES"
                for output, index in (("sum", 0), ("carry", 1)):
                    primitive_name = f"ccu2c_{output}_{init:04x}_{'inject' if inject else 'carry'}"
                    if primitive_name not in primitives:
                        primitives[primitive_name] = primitive(
                            primitive_name, ["a", "b", "c", "d", "ci"],
                            lambda a, b, c, d, ci, init=init, inject=inject, index=index:
                                carry_half(init, inject, a, b, c, d, ci)[index])
                    inputs = ", ".join(netlist.pin(cell, f"{pin}{half}") for pin in "ABCD")
                    if output == "sum":
                        bits = cell["connections"].get(f"S{half}")
                        target = output_net(bits[0]) if bits else None
                    elif half == 0:
                        target = carry_net
                        body.append(f"    wire {carry_net};")
                    else:
                        bits = cell["connections"].get("COUT")
                        target = output_net(bits[0]) if bits else None
                    if target is not None:
                        body.append(f"    {primitive_name} c{len(body)} ({target}, {inputs}, {carry_in});")
                carry_in = carry_net

        elif kind == "TRELLIS_IO":
            # Yosys's model keeps its output enable in a register that an
            # always @(*) block sets only when T first changes, so the pin
            # reads x instead of z until then. The same expression as a
            # continuous assignment holds from time 0.
            if string_parameter(parameters, "DIR", "INPUT") != "OUTPUT":
                raise SystemExit(f"{name}: only output buffers are converted")
            enable = netlist.pin(cell, "T")
            body.append(f"    assign {netlist.port_bits[cell['connections']['B'][0]]} = "
                        f"({enable} === 1'bz ? 1'b0 : {enable}) ? 1'bz : {netlist.pin(cell, 'I')};")

        elif kind == "TRELLIS_FF":
            connections = cell["connections"]
            if string_parameter(parameters, "CLKMUX", "CLK") != "CLK" \
                    or string_parameter(parameters, "LSRMUX", "LSR") != "LSR" \
                    or string_parameter(parameters, "LSRMODE", "LSR") != "LSR":
                raise SystemExit(f"{name}: inverted clock or reset, or preload, is not converted")
            enable = string_parameter(parameters, "CEMUX", "1")
            if enable == "1":
                enable_term = None
            elif enable == "0":
                enable_term = "1'b0"
            elif enable == "INV":
                enable_term = "~" + netlist.pin(cell, "CE")
            else:
                enable_term = netlist.pin(cell, "CE")
            if enable_term in ("1'b1", "~1'b0"):
                enable_term = None
            reset = netlist.pin(cell, "LSR")
            reset_term = None if reset in ("1'b0", "1'bz") else reset
            asynchronous = string_parameter(parameters, "SRMODE", "LSR_OVER_CE") == "ASYNC"
            value = 1 if string_parameter(parameters, "REGSET", "RESET") == "SET" else 0
            key = (netlist.pin(cell, "CLK"), reset_term, enable_term, asynchronous)
            q = connections["Q"][0]
            registers.add(q)
            groups[key].append((q, netlist.pin(cell, "DI"), value))

        elif kind in KEPT_CELLS:
            parameter_list = ", ".join(f".{key}({parameter_value(value)})" for key, value in sorted(parameters.items()))
            ports = []
            for pin, bits in sorted(cell["connections"].items()):
                direction = cell["port_directions"].get(pin, "input")
                nets = [output_net(bit) if direction == "output" else netlist.net(bit) for bit in reversed(bits)]
                if len(nets) > 1:
                    ports.append(f".{pin}({{{', '.join(nets)}}})")
                else:
                    ports.append(f".{pin}({''.join(nets)})")
            escaped = "\\" + name + " "
            body.append(f"    {kind} #({parameter_list}) {escaped}({', '.join(ports)});")

        else:
            raise SystemExit(f"{name}: cell type {kind} is not converted")

    # Flip-flops, with the statements of TRELLIS_FF for each group that shares
    # clock, reset and enable. A group wakes on a clock edge only after one of
    # its inputs has changed since its last load, which keeps an idle domain
    # cheap. It loads once at the first edge, because its initial value need
    # not match its inputs. Groups with an asynchronous reset or an input
    # from the pins load on every edge, so that an input that changes in the
    # same time step as the clock is taken exactly as by the cell model.
    flops = []
    blocks = 0
    for (clock, reset, enable, asynchronous), members in sorted(groups.items(), key=lambda item: str(item[0])):
        for start in range(0, len(members), chunk_size):
            chunk = members[start:start + chunk_size]
            targets = "{" + ", ".join(f"n{q}" for q, _, _ in chunk) + "}"
            data = "{" + ", ".join(d for _, d, _ in chunk) + "}"
            values = "{" + ", ".join(f"1'b{v}" for _, _, v in chunk) + "}"
            load = (f"if ({enable}) " if enable else "") + f"{targets} <= {data};"
            if reset:
                load = f"if ({reset}) {targets} <= {values}; else {load}"
            inputs = sorted({d for _, d, _ in chunk} | {term.lstrip("~") for term in (reset, enable) if term})
            inputs = [net for net in inputs if not net.startswith("1'b")]
            flops.append(f"    initial {targets} = {values};")
            if asynchronous and reset:
                flops.append(f"    always @(posedge {clock} or posedge {reset}) {load}")
            elif not inputs or any(net in early for net in inputs):
                flops.append(f"    always @(posedge {clock}) {load}")
            else:
                flops.append("    always begin")
                flops.append(f"        @(posedge {clock}) {load}")
                flops.append(f"        @({', '.join(inputs)});")
                flops.append("    end")
            blocks += 1

    # Module
    ports = module["ports"]
    out.write("// Generated by tests/netlist/flat_netlist.py from the synth_ecp5 JSON\n")
    out.write("`timescale 1ps / 1fs\n\n")
    for name in sorted(primitives):
        out.write(primitives[name])
        out.write("\n")
    out.write(f"module {module_name}({', '.join(ports)});\n")
    for name, port in ports.items():
        width = len(port["bits"])
        out.write(f"    {port['direction']} {'' if width == 1 else f'[{width - 1}:0] '}{name};\n")
    for bit in sorted(registers):
        out.write(f"    reg n{bit};\n")
    # Nets that nothing drives read as z, as in the netlist
    for bit in sorted((wires | netlist.used) - registers):
        out.write(f"    wire n{bit};\n")
    out.write("\n".join(body) + "\n")
    out.write("\n".join(flops) + "\n")
    for name, port in ports.items():
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            target = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            if isinstance(bit, int) and netlist.port_bits.get(bit) == target and bit not in wires \
                    and bit not in registers:
                continue
            out.write(f"    assign {target} = {netlist.net(bit)};\n")
    out.write("endmodule\n")
    return kinds, len(primitives), blocks


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json")
    parser.add_argument("output")
    parser.add_argument("--top", default="scl_top")
    parser.add_argument("--chunk", type=int, default=CHUNK, help="flip-flops a block at most")
    args = parser.parse_args(argv)

    with open(args.json) as handle:
        module = json.load(handle)["modules"][args.top]
    with open(args.output, "w") as out:
        kinds, primitive_count, blocks = convert(module, out, args.chunk, args.top)
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()) if kind != "$scopeinfo")
    print(f"{args.output}: {counts}, {primitive_count} primitives, {blocks} flip-flop blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())

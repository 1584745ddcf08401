"""Check the cells of flat_netlist.py against Yosys's models, four-state.

Every LUT4 INIT and carry setting of the netlist, and every kind of
flip-flop in it (mode, enable, reset value, constant or driven reset and
enable), is built into a small netlist that Yosys writes with its own cells
and flat_netlist.py writes flat. Icarus then drives both with the same
inputs and compares every output after every step. The LUTs see all 256
combinations of 0, 1, x and z on their inputs, the carry cells all 262,144,
and the flip-flops a random sequence with x and z on clock, data, enable and
reset, taken through a first rank of flip-flops as in the netlist.
"""

import argparse
import json
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flat_netlist  # noqa: E402

FLOP_STEPS = 20000
SEED = 5


class Builder:
    def __init__(self):
        self.next_bit = 2
        self.ports = {}
        self.cells = {}

    def port(self, name, direction, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        self.ports[name] = {"direction": direction, "bits": bits}
        return bits

    def net(self):
        self.next_bit += 1
        return self.next_bit - 1

    def cell(self, kind, parameters, inputs, outputs):
        directions = {pin: "input" for pin in inputs}
        directions.update({pin: "output" for pin in outputs})
        connections = {pin: [bit] for pin, bit in list(inputs.items()) + list(outputs.items())}
        self.cells[f"{kind.lower()}_{len(self.cells)}"] = {
            "hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}

    def module(self):
        return {"attributes": {}, "ports": self.ports, "cells": self.cells, "netnames": {}}


def flop_kind(cell):
    parameters = cell["parameters"]
    connections = cell["connections"]

    def tie(pin):
        bits = connections.get(pin)
        if not bits:
            return "open"
        return bits[0] if isinstance(bits[0], str) else "net"

    return (parameters.get("SRMODE", "LSR_OVER_CE"), parameters.get("CEMUX", "1"),
            parameters.get("REGSET", "RESET"), tie("LSR"), tie("CE"))


def build(netlist):
    cells = netlist["cells"].values()
    inits = sorted({cell["parameters"]["INIT"] for cell in cells if cell["type"] == "LUT4"})
    carries = sorted({tuple(sorted(cell["parameters"].items())) for cell in cells if cell["type"] == "CCU2C"})
    flops = sorted({flop_kind(cell) for cell in cells if cell["type"] == "TRELLIS_FF"})

    builder = Builder()
    lut_in = builder.port("lut_in", "input", 4)
    carry_in = builder.port("carry_in", "input", 9)
    clock = builder.port("clock", "input", 1)[0]
    flop_in = builder.port("flop_in", "input", 3 + 4 * len(flops))
    lut_out = builder.port("lut_out", "output", len(inits) + 2)
    carry_out = builder.port("carry_out", "output", 3 * len(carries))
    flop_out = builder.port("flop_out", "output", 4 * len(flops))

    for index, init in enumerate(inits):
        builder.cell("LUT4", {"INIT": init}, dict(zip("ABCD", lut_in)), {"Z": lut_out[index]})
    builder.cell("PFUMX", {}, {"ALUT": lut_in[0], "BLUT": lut_in[1], "C0": lut_in[2]}, {"Z": lut_out[-2]})
    builder.cell("L6MUX21", {}, {"D0": lut_in[1], "D1": lut_in[3], "SD": lut_in[0]}, {"Z": lut_out[-1]})

    for index, parameters in enumerate(carries):
        pins = ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]
        outputs = dict(zip(["S0", "S1", "COUT"], carry_out[3 * index:3 * index + 3]))
        builder.cell("CCU2C", dict(parameters), dict(zip(pins, carry_in)), outputs)

    # First rank: plain flip-flops that take the inputs, as the netlist's
    # registers take other registers' outputs
    plain = {"CEMUX": "1 ", "CLKMUX": "CLK", "GSR": "DISABLED", "LSRMUX": "LSR", "REGSET": "RESET",
             "SRMODE": "LSR_OVER_CE"}
    ranked = []
    for bit in flop_in:
        q = builder.net()
        builder.cell("TRELLIS_FF", plain, {"CLK": clock, "DI": bit, "LSR": "0"}, {"Q": q})
        ranked.append(q)
    reset, enable = ranked[0], ranked[1]

    for index, (mode, enable_mux, value, reset_tie, enable_tie) in enumerate(flops):
        parameters = {"CEMUX": enable_mux, "CLKMUX": "CLK", "GSR": "DISABLED", "LSRMUX": "LSR",
                      "REGSET": value, "SRMODE": mode}
        for member in range(4):
            inputs = {"CLK": clock, "DI": ranked[3 + 4 * index + member]}
            if reset_tie != "open":
                inputs["LSR"] = reset if reset_tie == "net" else reset_tie
            if enable_tie != "open":
                inputs["CE"] = enable if enable_tie == "net" else enable_tie
            builder.cell("TRELLIS_FF", parameters, inputs, {"Q": flop_out[4 * index + member]})

    return builder.module(), len(inits), len(carries), flops


def stimulus(path, module):
    widths = {name: len(port["bits"]) for name, port in module["ports"].items()}
    random.seed(SEED)
    with open(path, "w") as out:
        out.write(f"""`timescale 1ps / 1fs
module check_cells;
    reg  [3:0] lut_in;
    reg  [8:0] carry_in;
    reg        clock;
    reg  [{widths['flop_in'] - 1}:0] flop_in;
    wire [{widths['lut_out'] - 1}:0] lut_yosys, lut_flat;
    wire [{widths['carry_out'] - 1}:0] carry_yosys, carry_flat;
    wire [{widths['flop_out'] - 1}:0] flop_yosys, flop_flat;
    integer index;
    integer compared = 0;
    integer differences = 0;

    cells_yosys yosys (.lut_in(lut_in), .carry_in(carry_in), .clock(clock), .flop_in(flop_in),
                       .lut_out(lut_yosys), .carry_out(carry_yosys), .flop_out(flop_yosys));
    cells_flat flat (.lut_in(lut_in), .carry_in(carry_in), .clock(clock), .flop_in(flop_in),
                     .lut_out(lut_flat), .carry_out(carry_flat), .flop_out(flop_flat));

    task compare(input [8*16-1:0] what);
        begin
            compared = compared + 1;
            if ({{lut_yosys, carry_yosys, flop_yosys}} !== {{lut_flat, carry_flat, flop_flat}}) begin
                differences = differences + 1;
                if (differences <= 10)
                    $display("DIFFERENT %0s at %0t: lut_in %b carry_in %b clock %b flop_in %b\\n  yosys %b %b %b\\n  flat  %b %b %b",
                             what, $time, lut_in, carry_in, clock, flop_in, lut_yosys, carry_yosys, flop_yosys,
                             lut_flat, carry_flat, flop_flat);
            end
        end
    endtask

    initial begin
        clock = 1'b0;
        flop_in = 0;
        lut_in = 4'b0000;
        carry_in = 9'b0;
        #10;
        for (index = 0; index < 256; index = index + 1) begin
            lut_in = {{index[7:6] == 2 ? 1'bx : index[7:6] == 3 ? 1'bz : index[6],
                       index[5:4] == 2 ? 1'bx : index[5:4] == 3 ? 1'bz : index[4],
                       index[3:2] == 2 ? 1'bx : index[3:2] == 3 ? 1'bz : index[2],
                       index[1:0] == 2 ? 1'bx : index[1:0] == 3 ? 1'bz : index[0]}};
            #1 compare("LUT");
        end
        for (index = 0; index < 262144; index = index + 1) begin
            carry_in = {{index[17:16] == 2 ? 1'bx : index[17:16] == 3 ? 1'bz : index[16],
                         index[15:14] == 2 ? 1'bx : index[15:14] == 3 ? 1'bz : index[14],
                         index[13:12] == 2 ? 1'bx : index[13:12] == 3 ? 1'bz : index[12],
                         index[11:10] == 2 ? 1'bx : index[11:10] == 3 ? 1'bz : index[10],
                         index[9:8] == 2 ? 1'bx : index[9:8] == 3 ? 1'bz : index[8],
                         index[7:6] == 2 ? 1'bx : index[7:6] == 3 ? 1'bz : index[6],
                         index[5:4] == 2 ? 1'bx : index[5:4] == 3 ? 1'bz : index[4],
                         index[3:2] == 2 ? 1'bx : index[3:2] == 3 ? 1'bz : index[2],
                         index[1:0] == 2 ? 1'bx : index[1:0] == 3 ? 1'bz : index[0]}};
            #1 compare("carry");
        end
""")
        for step in range(FLOP_STEPS):
            bits = [random.choice("0011xz" if i < 3 else "01x") for i in range(widths["flop_in"])]
            value = "".join(reversed(bits))
            out.write(f"        flop_in = {widths['flop_in']}'b{value};\n")
            out.write("        #5 compare(\"flip-flop\");\n")
            edge = random.choice("01010101xz")
            out.write(f"        clock = 1'b{edge};\n")
            out.write("        #5 compare(\"flip-flop\");\n")
        out.write("""        $display("cells: %0d comparisons, %0d differences", compared, differences);
        if (differences == 0) $display("cells: PASS");
        $finish;
    end
endmodule
""")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="synth_ecp5 JSON of the design")
    parser.add_argument("--build", required=True, help="folder for the generated files")
    args = parser.parse_args(argv)

    with open(args.json) as handle:
        netlist = json.load(handle)["modules"]["scl_top"]
    module, lut_count, carry_count, flops = build(netlist)
    os.makedirs(args.build, exist_ok=True)
    json_path = os.path.join(args.build, "cells.json")
    with open(json_path, "w") as handle:
        json.dump({"creator": "tests/netlist/check_flat.py", "modules": {"cells_yosys": module}}, handle)
    yosys_path = os.path.join(args.build, "cells_yosys.v")
    flat_path = os.path.join(args.build, "cells_flat.v")
    subprocess.run(["yosys", "-q", "-p", f"read_json {json_path}; write_verilog -noattr {yosys_path}"], check=True)
    with open(flat_path, "w") as out:
        flat_netlist.convert(module, out, module_name="cells_flat")
    bench = os.path.join(args.build, "check_cells.v")
    stimulus(bench, module)

    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    cells = os.path.join(cells, "ecp5")
    program = os.path.join(args.build, "check_cells.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "check_cells", f"-I{cells}", bench,
                    os.path.join(cells, "common_sim.vh"), os.path.join(cells, "ccu2c_sim.vh"), yosys_path, flat_path],
                   check=True)
    result = subprocess.run(["vvp", "-n", program], capture_output=True, text=True)
    print(result.stdout, end="")
    print(f"cells: {lut_count} LUT4 settings, {carry_count} carry settings, {len(flops)} flip-flop kinds")
    for kind in flops:
        print("  flip-flop " + ", ".join(str(field) for field in kind))
    passed = result.returncode == 0 and "cells: PASS" in result.stdout
    print(f"netlist cells: {1 if passed else 0} passed, {0 if passed else 1} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

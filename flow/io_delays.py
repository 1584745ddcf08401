# nextpnr-ecp5 --run script: routed delays of the pin paths of scl_top
#
# Run on a routed design, for example
#   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/pnr/seed4/routed.json \
#     --lpf constraints/scl.lpf --run flow/io_delays.py
# nextpnr gives every route from a global buffer to its loads as zero, and the
# pad buffers and I/O registers as zero too, so the cell figures of the pin
# paths come from the timing database and are added in the interface budgets.

# The net map's iterator has no __iter__, so a comprehension over it fails.
nets = {}
for name, net in ctx.nets:
    nets[str(name)] = net
missing = []


def route(net, user):
    return float(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)))


def span(label, names, cell_types=None, ports=None):
    delays = []
    for name in names:
        net = nets.get(name)
        if net is None:
            missing.append(name)
            continue
        for user in net.users:
            if cell_types and str(user.cell.type) not in cell_types:
                continue
            if ports and str(user.port) not in ports:
                continue
            delays.append(route(net, user))
    if not delays:
        missing.append(label)
        return
    print(f"io_delays: {label:44s} {min(delays):6.3f} to {max(delays):6.3f} ns over {len(delays)} loads")


io_cells = ("IOLOGIC", "SIOLOGIC")
bits = range(16)

# Source buses
for source in (0, 1):
    span(f"src{source}_clk pad to global buffer", [f"src{source}_clk$TRELLIS_IO_IN"], ("DCCA",))
    span(f"src{source}_clk global buffer to input registers", [f"$glbnet$src{source}_clk$TRELLIS_IO_IN"],
         io_cells, ("CLK",))
    span(f"src{source}_data pad to input registers", [f"src{source}_data[{bit}]$TRELLIS_IO_IN" for bit in bits],
         io_cells)

# Encoder ports
outputs = [f"port_data[{bit}]$TRELLIS_IO_OUT" for bit in range(128)]
outputs += [f"port_{kind}[{port}]$TRELLIS_IO_OUT" for kind in ("lv", "fs") for port in range(8)]
span("clk_pix PLL to global buffer", ["clk_pix"], ("DCCA",))
span("clk_pix global buffer to port registers", ["$glbnet$clk_pix"], io_cells, ("CLK",))
span("port data, lv, fs register to pad", outputs, ("TRELLIS_IO",))
span("port_clk ODDR to pad", [f"port_clk[{port}]$TRELLIS_IO_OUT" for port in range(8)], ("TRELLIS_IO",))

# Oscillator and reset
span("osc_a pad to engine PLL", ["osc_a$TRELLIS_IO_IN"], ("EHXPLLL",))
span("osc_b pad to pixel PLL", ["osc_b$TRELLIS_IO_IN"], ("EHXPLLL",))
span("rst_n pad to reset logic", ["rst_n$TRELLIS_IO_IN"])

# PLL feedback
span("engine PLL CLKINTFB to its feedback input", ["eng_feedback"], ("EHXPLLL",), ("CLKFB",))
span("clk_reg PLL output to its feedback input", ["clk_reg"], ("EHXPLLL",), ("CLKFB",))

# SPI
span("spi_sclk pad to first synchronizer flop", ["spi_sclk$TRELLIS_IO_IN"], ("TRELLIS_FF",))
span("spi_mosi pad to first synchronizer flop", ["spi_mosi$TRELLIS_IO_IN"], ("TRELLIS_FF",))
span("spi_cs_n pad to its inverter", ["spi_cs_n$TRELLIS_IO_IN"], ("TRELLIS_COMB",))
span("spi_cs_n pad to spi_miso enable", ["spi_cs_n$TRELLIS_IO_IN"], ("TRELLIS_IO",), ("T",))
span("MISO register to spi_miso pad", ["miso"], ("TRELLIS_IO",), ("I",))
span("irq_n register to pad", ["irq_n$TRELLIS_IO_OUT"], ("TRELLIS_IO",))

if missing:
    raise RuntimeError("io_delays: no routed loads for " + ", ".join(missing))

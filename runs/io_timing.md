# Pin timing from the routed design

The budgets of doc/interface.rst need the FPGA side of every pin path. We
loaded the routed design of `make pnr` at 6c45cb4 (seed 4, the netlist of
c182b02) back into nextpnr-ecp5 0.11.1 and read the route delay of each pin
net with `flow/io_delays.py`:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/pnr/seed4/routed.json \
  --lpf constraints/scl.lpf --run flow/io_delays.py
```

```
io_delays: src0_clk pad to global buffer                 0.250 to  0.250 ns over 1 loads
io_delays: src0_clk global buffer to input registers     0.000 to  0.000 ns over 16 loads
io_delays: src0_data pad to input registers              0.050 to  0.050 ns over 16 loads
io_delays: clk_pix global buffer to port registers       0.000 to  0.000 ns over 152 loads
io_delays: port data, lv, fs register to pad             0.100 to  0.100 ns over 144 loads
io_delays: port_clk ODDR to pad                          0.100 to  0.100 ns over 8 loads
io_delays: osc_a pad to engine PLL                       0.250 to  0.250 ns over 1 loads
io_delays: spi_sclk pad to first synchronizer flop       2.438 to  2.438 ns over 1 loads
io_delays: spi_cs_n pad to spi_miso enable               0.865 to  0.865 ns over 1 loads
io_delays: MISO register to spi_miso pad                 3.657 to  3.657 ns over 1 loads
```

Source 1 gives the same figures as source 0. Every route from a global buffer
is zero, and so are the pad buffers, because nextpnr has no delays for the
ECP5 primary clock network. The routed design therefore gives no clock
insertion delay and no skew between I/O cells. The budgets take the buffer
and I/O register delays from the Project Trellis timing database for speed
grade 8 and the insertion delay from the data sheet's pin figures, which
include it.

## Source bus

With the data sheet's 2.7 ns hold for an I/O register clocked from a PCLK pin
without PLL, the source bus misses hold by 0.7 ns against the assumed 2.0 ns
window. The input data delay moves the requirement to 1.2 ns of setup and no
hold, which closes with 0.8 ns of setup margin. We tried the change on a
one-bit design (a DELAYG with DEL_MODE "SCLK_ZEROHOLD" in front of an
IFS1P3DX on A11, clocked from A12). nextpnr packed both into the pin's I/O
logic and wrote the delay into the configuration as 59 taps:

```
Info: IOLOGIC component dly connected to PIO Bel X58/Y0/PIOB
word: IOLOGICB.DELAY.DEL_VALUE 0111011
```

| Source bus | Setup margin | Hold margin |
|---|---|---|
| as built (c182b02) | +2.0 ns | -0.7 ns |
| with DELAYG SCLK_ZEROHOLD on every data bit | +0.8 ns | +2.0 ns |

The RTL was not changed here. The same trial also showed that nextpnr writes
SLEWRATE on any output but DRIVE only on 3.3 V pins ("Trellis limitation:
DRIVE can only be set on 3V3 IO pins"), which is why the pin table gives the
LVCMOS18 outputs the drive of their base type.

## Release design

The same script on the release design (`make pnr` at 26ad279, seed 3, routed
with the source input delays) gave:

```
io_delays: src0_data pad to input registers              0.100 to  0.100 ns over 16 loads
io_delays: src1_data pad to input registers              0.100 to  0.100 ns over 16 loads
io_delays: clk_pix PLL output to its feedback input      0.696 to  0.696 ns over 1 loads
io_delays: port data, lv, fs register to pad             0.100 to  0.100 ns over 144 loads
io_delays: osc_a pad to engine PLL                       0.250 to  0.250 ns over 1 loads
io_delays: rst_n pad to reset logic                      1.922 to  4.531 ns over 3 loads
io_delays: spi_sclk pad to first synchronizer flop       2.656 to  2.656 ns over 1 loads
io_delays: spi_mosi pad to first synchronizer flop       1.519 to  1.519 ns over 1 loads
io_delays: spi_cs_n pad to spi_miso enable               0.865 to  0.865 ns over 1 loads
io_delays: MISO register to spi_miso pad                 3.777 to  3.777 ns over 1 loads
io_delays: irq_n register to pad                         3.035 to  3.035 ns over 1 loads
```

The source data route now passes through the input delay (0.10 ns). The SPI
routes moved with the placement: SCLK reaches its flop 1.14 ns after MOSI, so
the MOSI hold requirement grew to 39 ns, and the MISO margin fell from 17.37
to 17.03 ns. The interface specification's budgets carry these figures.

## PLL feedback from CLKOS

The PLLs now close their loops through CLKOS at 27 MHz: inside the engine PLL
(FEEDBK_PATH INT_OS) and through the clk_reg net on the pixel PLL. The script
measured the pixel PLL's feedback on clk_pix, which now has no PLL load, and
stopped on the new design:

```
RuntimeError: io_delays: no routed loads for clk_pix PLL output to its feedback input
```

It now measures the engine PLL's CLKINTFB to CLKFB arc and the clk_reg route
to the pixel PLL's CLKFB. On the routed design of `make pnr-run SEED=1` at
c04c072 (all clocks met, engine clock 93.84 MHz) it gave:

```
io_delays: src0_data pad to input registers              0.100 to  0.100 ns over 16 loads
io_delays: src1_data pad to input registers              0.100 to  0.100 ns over 16 loads
io_delays: clk_pix PLL to global buffer                  0.150 to  0.150 ns over 1 loads
io_delays: port data, lv, fs register to pad             0.100 to  0.100 ns over 144 loads
io_delays: osc_a pad to engine PLL                       0.250 to  0.250 ns over 1 loads
io_delays: osc_b pad to pixel PLL                        0.250 to  0.250 ns over 1 loads
io_delays: rst_n pad to reset logic                      0.834 to  3.373 ns over 3 loads
io_delays: engine PLL CLKINTFB to its feedback input     0.150 to  0.150 ns over 1 loads
io_delays: clk_reg PLL output to its feedback input      0.696 to  0.696 ns over 1 loads
io_delays: spi_sclk pad to first synchronizer flop       2.637 to  2.637 ns over 1 loads
io_delays: spi_mosi pad to first synchronizer flop       2.581 to  2.581 ns over 1 loads
io_delays: spi_cs_n pad to spi_miso enable               0.865 to  0.865 ns over 1 loads
io_delays: MISO register to spi_miso pad                 3.959 to  3.959 ns over 1 loads
io_delays: irq_n register to pad                         3.550 to  3.550 ns over 1 loads
```

| Path | Release design (26ad279, seed 3) | New PLLs (c04c072, seed 1) | Release 1.2 (bd22209, seed 1) |
|---|---|---|---|
| Pixel PLL feedback | 0.696 ns on clk_pix | 0.696 ns on clk_reg | 0.696 ns on clk_reg |
| Engine PLL feedback | through the fabric on clk_eng | 0.150 ns, internal arc | 0.150 ns, internal arc |
| Oscillator pads to PLLs | 0.250 ns | 0.250 ns | 0.250 ns |
| Source data, port outputs | 0.100 ns | 0.100 ns | 0.100 ns |
| rst_n pad to reset logic | 1.922 to 4.531 ns | 0.834 to 3.373 ns | 1.417 to 3.899 ns |
| spi_sclk, spi_mosi to their first flops | 2.656, 1.519 ns | 2.637, 2.581 ns | 2.341, 3.363 ns |
| MISO register to pad | 3.777 ns | 3.959 ns | 3.478 ns |
| irq_n register to pad | 3.035 ns | 3.550 ns | 3.424 ns |

The PLL paths and every pin path that uses a dedicated route or an I/O
register are the same as before. The reset, SPI and interrupt routes go
through the fabric and moved with the placement of another seed, not with the
PLLs. The interface budgets keep the release design's figures for them until
the next release run on the committed seed. With this run's figures the MISO
margin would fall by 0.16 ns, to +16.87 ns (SCLK route 0.02 ns shorter, MISO
route 0.18 ns longer), and the MOSI hold requirement would shrink, because
SCLK now reaches its flop only 0.06 ns after MOSI.

## Not checked

The data sheet figures (tSU, tH, tSU_DEL, tH_DEL and the PLL ranges) were read
from a summary of its tables and are still to be compared with the data sheet.
The PLL input jitter and duty-cycle limits and the primary clock skew were not
found, so those rows of the budgets are open. nextpnr's hold check
covers register paths inside one clock, not the pins, so the pin hold
figures here come from the data sheet and not from a timing run
(runs/hold_and_crossings.md).

The last column is the routed seed 1 of the release commit bd22209 (`make
-k -j4 pnr-seeds` from a fresh clone), read with the same command. The
committed seed 3 did not route on that commit. On it MOSI reaches its flop 1.02 ns after
SCLK, where the interface budget has it 1.14 ns before, so the budget's
MOSI valid-before-SCLK limit would grow from 1 ns to about 3.2 ns against
56.7 ns that the assumed controller gives, and the MISO route is 0.30 ns
shorter than the budget's. The budget was not recomputed.

## Release 1.3

The interface budgets now carry the routed figures of release 1.3. Seed 5 of
`make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8"` at eee50ae from a fresh
clone was the first seed of that release to route, and the same command on
its routed design gave:

```
io_delays: src0_data pad to input registers              0.100 to  0.100 ns over 16 loads
io_delays: clk_pix PLL to global buffer                  0.150 to  0.150 ns over 1 loads
io_delays: port data, lv, fs register to pad             0.100 to  0.100 ns over 144 loads
io_delays: rst_n pad to reset logic                      4.083 to  5.037 ns over 3 loads
io_delays: engine PLL CLKINTFB to its feedback input     0.150 to  0.150 ns over 1 loads
io_delays: clk_reg PLL output to its feedback input      0.696 to  0.696 ns over 1 loads
io_delays: spi_sclk pad to first synchronizer flop       1.566 to  1.566 ns over 1 loads
io_delays: spi_mosi pad to first synchronizer flop       2.331 to  2.331 ns over 1 loads
io_delays: spi_cs_n pad to spi_miso enable               0.865 to  0.865 ns over 1 loads
io_delays: MISO register to spi_miso pad                 3.974 to  3.974 ns over 1 loads
io_delays: irq_n register to pad                         3.558 to  3.558 ns over 1 loads
```

The dedicated routes (source data, port outputs, oscillator pads, both PLL
feedback paths) are the same as on every earlier design. The rows of
doc/interface.rst that changed are these:

| Row | Before (26ad279, seed 3) | Release 1.3 (eee50ae, seed 5) |
|---|---|---|
| SCLK, MOSI pin to first flop | 3.63, 2.49 ns | 2.54, 3.30 ns |
| MOSI held after the rising SCLK edge | 39 ns limit, 27.7 ns margin | 38 ns limit, 28.7 ns margin |
| MOSI valid before the rising SCLK edge | 1 ns limit, 55.7 ns margin | 3 ns limit, 53.7 ns margin |
| MISO register to pin | 6.00 to 6.37 ns | 6.19 to 6.56 ns |
| MISO margin at 6.75 MHz, setup and hold | +17.03, +78.71 ns | +17.93, +77.81 ns |
| Highest SCLK for that margin | 7.6 MHz | 7.7 MHz |
| irq_n after its clock edge | 3.44 ns | 3.96 ns |
| Reset assertion, pin to synchronizers | 3.76 to 16.10 ns | 4.81 to 12.39 ns |

MOSI now reaches its flop 0.77 ns after SCLK, so the valid-before limit grows
and the hold limit shrinks by the skew, with the same aperture allowance as
before. The assumed figures of the receiver, encoder, controller and
oscillator are unchanged and still marked as assumed. The committed seed 3
was not the source of these figures because it had not routed when they were
taken.

## Release 1.4

Seed 2 of `make -k -j4 pnr-seeds` at 5ac97e4 from a fresh clone was the first
seed of release 1.4 to route, and it meets every clock. The same command on
its routed design gave:

```
io_delays: src0_data pad to input registers              0.100 to  0.100 ns over 16 loads
io_delays: clk_pix PLL to global buffer                  0.150 to  0.150 ns over 1 loads
io_delays: port data, lv, fs register to pad             0.100 to  0.100 ns over 144 loads
io_delays: rst_n pad to reset logic                      2.121 to  4.187 ns over 3 loads
io_delays: engine PLL CLKINTFB to its feedback input     0.150 to  0.150 ns over 1 loads
io_delays: clk_reg PLL output to its feedback input      0.696 to  0.696 ns over 1 loads
io_delays: spi_sclk pad to first synchronizer flop       2.210 to  2.210 ns over 1 loads
io_delays: spi_mosi pad to first synchronizer flop       2.994 to  2.994 ns over 1 loads
io_delays: spi_cs_n pad to spi_miso enable               0.865 to  0.865 ns over 1 loads
io_delays: MISO register to spi_miso pad                 4.135 to  4.135 ns over 1 loads
io_delays: irq_n register to pad                         3.728 to  3.728 ns over 1 loads
```

nextpnr's asynchronous paths into each domain on the same run were 3.33 ns
(clk_eng), 10.80 ns (clk_pix), 7.28 ns (clk_reg), 5.05 ns (src0) and 4.83 ns
(src1). The dedicated routes are unchanged. The rows of doc/interface.rst
that changed are these:

| Row | Release 1.3 (eee50ae, seed 5) | Release 1.4 (5ac97e4, seed 2) |
|---|---|---|
| SCLK, MOSI pin to first flop | 2.54, 3.30 ns | 3.18, 3.96 ns |
| MOSI after SCLK at the first flops | 0.77 ns | 0.78 ns |
| MISO register to pin | 6.19 to 6.56 ns | 6.36 to 6.73 ns |
| MISO margin at 6.75 MHz, setup and hold | +17.93, +77.81 ns | +17.12, +78.62 ns |
| Highest SCLK for that margin | 7.7 MHz | 7.6 MHz |
| irq_n after its clock edge | 3.96 ns | 4.13 ns |
| Reset assertion, pin to synchronizers | 4.81 to 12.39 ns | 3.33 to 10.80 ns |

The MOSI limits (38 ns held after SCLK, 3 ns valid before) and their margins
do not move with a skew 0.01 ns larger. The assumed figures of the receiver,
encoder, controller and oscillator are unchanged and still marked as
assumed. The committed seed 3 was not the source of these figures because it
had not routed when they were taken.

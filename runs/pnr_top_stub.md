# Place and route of the shell with a stand-in core

We placed and routed scl_top with the real pads, PLLs, reset synchronizers and I/O registers around a stand-in core, before scl_core existed. The stand-in registers every input in its own domain and drives every output from a register, so all 194 pins, all 184 I/O registers and all five clocks are present. It was never part of the repository. The run was to prove the pin plan, the clock constraints, the I/O cell packing and the PLL sites, not to say anything about the core. Tools were Yosys 0.69 and nextpnr-ecp5 0.11.1, on the LFE5U-85F, CABGA554, speed grade 8, with `--placer static` and the LPF from `constraints/make_lpf.py`.

## Results

Every clock is constrained. The two source clocks and the oscillator inputs come from the LPF, and nextpnr derives the three PLL outputs from the EHXPLLL parameters:

```
Info: constraining clock net 'src0_clk' to 148.50 MHz
Info: constraining clock net 'src1_clk' to 148.50 MHz
Info: constraining clock net 'osc_a' to 27.00 MHz
Info: constraining clock net 'osc_b' to 27.00 MHz
Info:     Derived frequency constraint of 74.3 MHz for net clk_pix
Info:     Derived frequency constraint of 27.0 MHz for net clk_reg
Info:     Derived frequency constraint of 90.0 MHz for net clk_eng
```

The report file carries 74.25 MHz for clk_pix (the log rounds it). All 184 I/O registers were packed into I/O cells, 152 on the sides (IOLOGIC) and 32 on the top edge (SIOLOGIC), leaving 206 flip-flops in the fabric, all of them in the stand-in core and the reset synchronizers:

```
Info: IOLOGIC component source_in[0].src0_ff connected to PIO Bel X58/Y0/PIOB
Info: IOLOGIC component port_out[5].clock_ddr connected to PIO Bel X126/Y44/PIOA
Info: IOLOGIC component port_out[5].data_out[0].clear.data_ff connected to PIO Bel X126/Y35/PIOD
Info: 	             IOLOGIC:     152/    224    67%
Info: 	            SIOLOGIC:      32/    141    22%
```

The PLLs sit at the sites given in the RTL, and each reference reaches its PLL on the dedicated wires from its pin. This is read from the routed design by `flow/check_top.py`:

```
PLL pll_engine at X1/Y4/EHXPLL_UL, reference on 6 dedicated wires: JPADDIA_PIO JREFCLK0_4 REFCLK0 CLK0_PLLREFCS PLLCSOUT_PLLREFCS CLKI_PLL
PLL pll_pixel  at X125/Y4/EHXPLL_UR, reference on 6 dedicated wires: JPADDIA_PIO JREFCLK0_4 REFCLK0 CLK0_PLLREFCS PLLCSOUT_PLLREFCS CLKI_PLL
```

Fmax in MHz on the committed seed (1) and three others, from `make pnr-seeds`:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_eng | 90.00 | 410.00 | 398.72 | 385.51 | 410.00 |
| clk_pix | 74.25 | 148.74 | 190.33 | 192.34 | 190.66 |
| clk_reg | 27.00 | 653.59 | 683.99 | 740.74 | 616.14 |
| src0_clk | 148.50 | 402.58 | 491.64 | 472.14 | 470.81 |
| src1_clk | 148.50 | 441.11 | 497.27 | 550.36 | 489.96 |

The worst path of clk_pix on seed 1 is the pixel reset reaching the reset pin of a port data register across the die, 6.72 ns, of which 6.2 ns is routing from (90,37) to the left edge at (0,89). One synchronizer drives the reset of 144 output registers on both sides of the die. The stand-in meets with 6.7 ns to spare, and if the real core crowds the die we will give each side its own synchronizer.

Synthesis took 2 s, packing 4 s, and one place and route 31 s, of which about 12 s is drawing the placement picture. The three extra seeds took 87 s. The bitstream packed (`make bit`, 289 kB compressed).

## Failures seen

Moving osc_b to B23 (a plain bank 1 pin) in a copy of the LPF, with the pixel PLL still fixed to the upper-right site, routed the reference through the fabric. The check caught it:

```
check_top: pll_pixel reference goes through JDIB, JQ0, H01W0000, V06S0203, H06E0203, V02N0701, V02N0701, JCLK0
```

With src0_clk set to 600 MHz in a copy of the LPF, nextpnr 0.11.1 ended with `ERROR: Max frequency for clock '$glbnet$src0_clk$TRELLIS_IO_IN': 402.58 MHz (FAIL at 600.24 MHz)` and exit status 1, after writing every output file. The pnr target therefore lets a run through when its only errors are Fmax failures (`flow/check_run.py`), and the timing report gives the verdict. In that run `flow/check_top.py` stopped the flow first, because src0_clk was no longer at 148.5 MHz, and the timing report on the same file printed the table with src0_clk marked as missed and exited with an error.

| Case | nextpnr exit | Flow result |
|---|---|---|
| Plan as committed | 0 | passes, all clocks met on four seeds |
| osc_b moved to B23 | 0 | check_top fails on the fabric route |
| src0_clk at 600 MHz | 1 | check_run accepts, check_top fails on the constraint, timing report marks the miss |

## Not checked

nextpnr reports no hold analysis and does not time the pins, so the source input setup and hold at the I/O registers and the port output timing against the encoder are not covered by this run. Cross-domain paths show up only as unconstrained maximum delays. The placement picture is almost empty with the stand-in and was not kept. None of this says anything about the real core, whose first full run is still to come.

# Place and route of the whole design

We placed the whole design (scl_top with both channels) on the LFE5U-85F, CABGA554, speed grade 8, with the committed LPF, every clock constrained (148.5 MHz twice, 90, 74.25 and 27 MHz) and seed 1. The first version did not route in any of five configurations. Routing one channel alone showed why the clocks missed, the fix made one channel meet every clock, and the whole design with the fix still does not finish routing.

## Utilization

From the pack step of `make test` at 4cdc686 and the placer log, beside the architecture's figures. The fixes below change these by a few dozen cells.

| Resource | Used | Device | Architecture |
|---|---|---|---|
| LUT4 (logic, carry, RAM) | 45,931 (31,641, 11,230, 2,040) | 83,640 | 48,600 |
| Flip-flops | 39,245 | 83,640 | |
| DP16KD | 185 | 208 | 186 |
| MULT18X18D | 144 | 156 | 144 |
| I/O | 194 | 259 in the package | 194 |
| I/O registers in IOLOGIC and SIOLOGIC | 152 + 32 | 224 + 141 | |

## First version, both channels

RTL of 80dda51, synthesized by `make synth`. None of these runs finished routing, so the Fmax figures are the placer's estimates.

| Run | Placer | Router | Floorplan | Routing | clk_eng | clk_pix | src0 / src1 |
|---|---|---|---|---|---|---|---|
| `make pnr` | static | router1 | none | 133,301 arcs left after 65 min, stopped | 61.37 | 54.36 | 113.6 / 72.3 |
| A | static | router2 | none | overuse 2,461 at iteration 20, then rising, stopped | 61.37 | 54.36 | 113.6 / 72.3 |
| B | static | router2 | channel 0 above, channel 1 below | overuse 1,450, then rising, stopped | 68.11 | 57.74 | 105.3 / 118.6 |
| C | heap, density 0.7 | router2 | none | overuse 6,212, rising, stopped | 70.49 | 68.69 | 153.3 / 97.3 |
| D (`-nowidelut`) | static | router1 | none | 174,862 arcs left after 71,000 iterations, stopped | 57.81 | 55.55 | 107.7 / 112.8 |

The register clock was met in every run. The congestion map of run A (`pnr_core_congestion.png`, overused wires per tile, DSP rows in blue) shows two dense clusters, one per channel, between rows 15 and 50.

## One channel alone

To get routed paths we placed and routed a copy of the RTL whose scl_core builds channel 0 only, with channel 1's outputs tied off. The copy lived in the build folder and is not part of the design. It routed in 12 minutes and gave the worst paths:

```
clk_eng 59.18 MHz  engine.bo_row -> port_slice[1].bandbuf.w1_slot        16.90 ns
clk_pix 56.99 MHz  port_slice[1].bandbuf.read_slot -> bandbuf.r1_slot     17.55 ns
src0    145.88 MHz src_width_s -> capture.st_timing_errors                6.86 ns
```

The 540p band buffer took its slot as row modulo 6, and Yosys built a divider for it on both sides. We replaced it with the remainder by 2 combined with the base-4 digit sum modulo 3 (commit dd3ffdd), and registered the capture's timing error before its counter (81ab2c3). The same one-channel copy then routed in 5 minutes and met every clock:

| Clock | Target | Before | After | Worst path after |
|---|---|---|---|---|
| clk_eng | 90.0 | 59.18 | 108.28 | lane 2 chroma coefficient register to a horizontal product register, 9.23 ns, 5.77 of it routing |
| clk_pix | 74.25 | 56.99 | 103.70 | active line length to the flywheel, 9.64 ns |
| src0_clk | 148.5 | 145.88 | 165.70 | capture sample count to the error counter, 6.04 ns |
| clk_reg | 27.0 | 97.19 | 106.37 | SPI address to a shadow register, 9.40 ns |

`pnr_core_placement.png` is this run's placement (stripe reader blue, sequencer green, engine red, ports purple, shared logic yellow, DSP and EBR rows shaded). The worst path of each pair of clock domains in the routed channel is between 1.17 ns (source to register) and 5.91 ns (source to pixel), each below the destination period that the specification gives as its bound:

```
clk_eng -> clk_pix 3.45   clk_eng -> clk_reg 1.63   clk_eng -> src0 3.42
clk_pix -> clk_eng 3.19   clk_pix -> clk_reg 1.73   clk_pix -> src0 3.37
clk_reg -> clk_eng 2.52   clk_reg -> clk_pix 2.87   clk_reg -> src0 2.70
src0 -> clk_eng 3.31      src0 -> clk_pix 5.91      src0 -> clk_reg 1.17
```

## Both channels after the fix

All runs below use the netlist of 81ab2c3 from `make synth`, seed 1 unless noted.

| Run | Placer | Router | Floorplan | Routing at the time of this record | clk_eng | clk_pix | src0 / src1 |
|---|---|---|---|---|---|---|---|
| `make pnr` as it was at 81ab2c3 | static | router1 | none | 145,883 arcs left after 155,000 iterations, 270 s per 1,000 | 60.00 | 73.32 | 112.8 / 103.5 |
| seeds 2, 3, 4 of the same | static | router1 | none | 67,267, 99,857 and 139,825 arcs left after 386,000, 292,000 and 167,000 iterations | | | |
| E | static | router1 | channel 0 above, channel 1 below | 199,163 arcs left after 66,000 iterations | 76.38 | 77.63 | 96.5 / 91.7 |
| F | static | router2 | channel 0 above, channel 1 below | overuse down to 32 wires at iteration 56, between 19 and 45 up to iteration 227, then rising again to 1,056 at iteration 273 | 76.38 | 77.63 | 96.5 / 91.7 |

The floorplan (`flow/floorplan.py`) is what brought router2 within a few dozen wires of a legal routing, against thousands without it, although it did not clear the last ones and then lost them again, and it raises the placer's estimates for the engine and pixel clocks by 16 and 4 MHz. `pnr_core_floorplan.png` is the placement of run F: channel 0 (dark) fills the upper half with its stripe reader at the top left, engine at the top right and sequencer across DSP row 34, and channel 1 (light) the lower half. `make pnr` now runs this configuration (static placer, floorplan, router2). It has not been rerun in that form, and the runs with router2 on seeds 2 and 3 and with router2's alternative weights were still placing when this record was written.

## Cause and what comes next

With one channel the design routes and meets every clock with margin, so the logic of a channel is not the limit. With two channels the router stalls in the same two clusters, at 58% of the LUTs. The densest logic of a channel is the tap selection of the stripe reader (about 5,500 LUT4 and 1,500 wide-function muxes, select nets of 230 to 250 loads), the nets with more than 400 loads (engine-domain reset 1,514, engine active-set copy enable 674, frame start 419) and 510 LUT RAMs, and each channel ties them to 72 multipliers on three DSP rows and 93 EBR. Next we will:

- cut the wiring of the tap selection (a narrower window per lane, or a registered window per lane);
- replicate the high-fanout reset and enable nets per unit behind one register each;
- move the vertical coefficient store from LUT RAM to flip-flops or block RAM;
- then rerun `make pnr` and `make pnr-seeds`, and check the PLL reference routes and the crossing delays on the routed whole design.

# Place and route of the whole design

We placed the whole design (scl_top with both channels) on the LFE5U-85F, CABGA554, speed grade 8, with the committed LPF, every clock constrained (148.5 MHz twice, 90, 74.25 and 27 MHz) and seed 1, and tried to route it in five configurations. None finished routing. The RTL is that of commit 80dda51 (unchanged up to 4cdc686), synthesized by `make synth`. The runs are kept because they show where the design stands and what stops it.

## Utilization

From the pack step of `make test` at 4cdc686 and the placer log, beside the architecture's figures.

| Resource | Used | Device | Architecture |
|---|---|---|---|
| LUT4 (logic, carry, RAM) | 45,931 (31,641, 11,230, 2,040) | 83,640 | 48,600 |
| Flip-flops | 39,245 | 83,640 | |
| DP16KD | 185 | 208 | 186 |
| MULT18X18D | 144 | 156 | 144 |
| I/O | 194 | 365 (259 in the package) | 194 |
| I/O registers in IOLOGIC/SIOLOGIC | 152 + 32 | 224 + 141 | |

## Runs

| Run | Synthesis | Placer | Router | Floorplan | Result |
|---|---|---|---|---|---|
| `make pnr` (committed seed 1) | default | static | router1 | none | 133,301 arcs left after 177,000 iterations and 65 minutes of routing, batches slowing to 50 to 200 s per 1,000 iterations, stopped |
| A | default | static | router2 | none | overused wires fell to 2,461 at iteration 20, then rose again to 4,762 at iteration 31, stopped |
| B | default | static | router2 | channels above and below (`flow/floorplan.py`) | fell to 1,450 at iteration 21, then rose to 7,683 at iteration 40, stopped |
| C | default | heap, density 0.7 | router2 | none | 6,212 at iteration 19, rising, stopped |
| D | `-nowidelut` | static | router1 and router2 | none | 174,862 arcs left after 71,000 iterations (router1), 8,119 overused wires at iteration 7 (router2), stopped |

Heap with the floorplan regions found no legal placement (a cell of the sequencer after 10,000 attempts, and with no attempt limit "design is probably at utilisation limit").

## Placement estimates

No run produced a routed Fmax, so the only timing figures are the placer's estimates in MHz.

| Clock | Target | `make pnr` | A | B | C | D |
|---|---|---|---|---|---|---|
| src0_clk | 148.5 | 113.56 | 113.56 | 105.34 | 153.33 | 107.74 |
| src1_clk | 148.5 | 72.27 | 72.27 | 118.60 | 97.29 | 112.80 |
| clk_eng | 90.0 | 61.37 | 61.37 | 68.11 | 70.49 | 57.81 |
| clk_pix | 74.25 | 54.36 | 54.36 | 57.74 | 68.69 | 55.55 |
| clk_reg | 27.0 | 58.92 | 58.92 | 71.17 | 67.03 | 59.65 |

Only the register clock is met. nextpnr-ecp5 0.11.1 prints critical paths only after routing, so we have no worst paths for the real core, and none of the checks that need a routed design (PLL reference routes, crossing delays against their bounds, hold) were run on it.

## Where it stops

The congestion map of run A at its last iteration (`pnr_core_congestion.png`, overused wires per tile, DSP rows in blue) shows two dense clusters, one per channel, between rows 15 and 50 around DSP row 34, and almost nothing below DSP row 58. The placement of run D (`pnr_core_placement.png`, channel 0 dark and channel 1 light, stripe reader blue, engine red, sequencer green, ports purple, rows of DSP and EBR shaded) spreads over the whole die, and its routers stall in the same way.

The largest contributors we can name from synthesis are the tap selection of the stripe readers (about 5,500 LUT4 and 1,500 wide-function muxes per channel, each selecting 3 lanes of 14 taps from a 40-pixel window, with select nets of 230 to 250 loads), the nets with more than 400 loads in each channel (the engine-domain reset with 1,514 loads, the engine active-set copy enable with 674 and the frame start with 419), and 510 LUT RAMs in the engines and sequencers. The channel clusters are dense because every one of these connects to the engine's multipliers on three DSP rows and to 51 EBR a channel. The plan's 48,600 LUTs at 58% of the device leave room in total, so the limit is local wiring, not area.

## What comes next

- Cut the wiring of the tap selection: select per lane from a narrower window aligned to lane 0, or register the window per lane, and measure the LUTs and the router's overuse.
- Replicate the high-fanout reset and enable nets per unit behind one register stage each, so that no net spans a whole channel.
- Move the vertical coefficient store from LUT RAM to flip-flops or block RAM and compare.
- Rerun `make pnr` and the three other seeds once one of these routes, and check the crossings and the PLL reference routes on the routed design.

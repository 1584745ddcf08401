# Out-of-context timing of the 720p port and its band buffer

We placed and routed scl_port with scl_bandbuf (DEPTH 8, EBRS 10, MAX_WIDTH 1280) out of context, with the pixel clock at 99 MHz and the engine clock at 120 MHz, a third above the 74.25 MHz and 90 MHz that the design runs at. The wrapper (tests/unit/port/ooc/scl_port_ooc.v) registers every input and output in its own domain and stands in for the Gray synchronizer of the written count with two flops, so every timed path is register to register.

```
yosys -p "read_verilog rtl/scl_bandbuf.v rtl/scl_port.v tests/unit/port/ooc/scl_port_ooc.v; \
          synth_ecp5 -top scl_port_ooc -json build/port/ooc_port.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json build/port/ooc_port.json --pre-pack tests/unit/port/ooc/clocks.py --seed 1
```

## First run and fix

With a read latency of 3 the pixel clock closed at 112.4 MHz, only 13% over its target. The critical path started at the EBR data output, whose clock-to-out is 4.26 ns, and went through the 20-to-1 selection of block and half word straight into the read data register.

```
Info:   clk-to-q  4.26  4.26 Source buffer.block[0].mem.0.0.DOB1
...
Info: 5.18 ns logic, 3.72 ns routing
Info: Max frequency for clock 'clk_pix': 112.41 MHz (PASS at 99.00 MHz)
```

We added a register behind every EBR that picks the half word, and the block select now runs from those registers. The read latency became 4 (RD_LAT), at a cost of 16 flip-flops per EBR. The path from the EBR is now one LUT long, and on seed 1 the critical path has moved into the port's line counter compare.

```
Info:   clk-to-q  0.40  0.40 Source p_line_len_TRELLIS_FF_Q.Q
Info: 2.23 ns logic, 3.61 ns routing
Info: Max frequency for clock 'clk_pix': 171.32 MHz (PASS at 99.00 MHz)
```

## Results

| Run | RD_LAT | Seed | clk_pix Fmax (target 99) | clk_eng Fmax (target 120) | Engine to pixel, max delay |
|---|---|---|---|---|---|
| before | 3 | 1 | 112.41 MHz | 264.27 MHz | 1.02 ns |
| after | 4 | 1 | 171.32 MHz | 256.61 MHz | 1.13 ns |
| after | 4 | 2 | 173.67 MHz | 275.41 MHz | 1.02 ns |
| after | 4 | 3 | 172.53 MHz | 258.06 MHz | 0.94 ns |
| after | 4 | 4 | 159.62 MHz | 260.82 MHz | 1.12 ns |

| Resource | RD_LAT 3 | RD_LAT 4 |
|---|---|---|
| DP16KD | 10 | 10 |
| TRELLIS_COMB | 757 | 785 |
| TRELLIS_FF | 626 | 806 |

The wrapper's own capture and launch registers (about 170 flip-flops) are included in these counts.

## Not checked

nextpnr-ecp5 reports no hold analysis in this mode, so hold is unchecked here. The engine-to-pixel path is the stand-in synchronizer, not the shared Gray synchronizer, and it is timed as an ordinary path between the two clocks. The run places one port alone on an empty die, so the figures say nothing about the routing of the EBRs once the whole design is placed.

## Release 1.3: read request a clock ahead, registered limits

On bd22209 the worst routed pixel paths ran through compares in the port and the flywheel: the port's window loop (in_window back to itself through the column compare), the window flag through the compare to the band buffer's read enable, the h_start compare into the window and the last-sample flag, and the flywheel's loss limit adder and 22-bit compare. Out of context these paths are short, because the placer puts the port next to its EBRs, so they showed up here only as the port's line counter compare (seeds 3 and 4 below).

In the new port the line and window state runs one clock ahead of the samples. Every compare is taken a clock before its flag is used, nothing but flags sits in the window loop, and rd_en, rd_row and rd_col leave from registers (one LUT for a start that comes while the port is idle). The band buffer registers the request in a stage 0 beside its EBRs (r0_en, r0_row, r0_col) and is built with RD_LAT 5 against the port's 4, so data, line valid and frame sync keep their clocks. The flywheel holds its loss and free limits in registers, loaded from the shadow set in the commit clock. The equivalence check (`make -C tests/unit/port equal`) runs both releases in lockstep and found no output that moves by a clock.

We ran the wrapper above and two new ones, tests/unit/port/ooc/scl_port_alone_ooc.v (the port with a register stand-in for its band buffer) and tests/unit/port/ooc/scl_flywheel_ooc.v (pixel clock only, tests/unit/port/ooc/clock_pix.py), on the RTL of bd22209 and of fe4b7e7, with the same yosys and nextpnr-ecp5 commands as above on seeds 1 to 4. The flywheel of bd22209 has no shadow set inputs, so for it the wrapper's line to them was deleted.

| Unit | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Port and 720p band buffer | bd22209 | 179.28 | 179.66 | 164.04 | 167.06 |
| Port and 720p band buffer | fe4b7e7 | 155.18 | 158.53 | 157.90 | 177.65 |
| Port alone | bd22209 | 168.44 | 157.85 | 162.63 | 172.47 |
| Port alone | fe4b7e7 | 201.73 | 209.47 | 208.16 | 208.51 |
| Flywheel | bd22209 | 144.09 | 142.92 | 141.74 | 148.28 |
| Flywheel | fe4b7e7 | 187.72 | 175.96 | 175.13 | 178.79 |

Figures are clk_pix Fmax in MHz against 99 MHz, and every run passes. The engine clock of the port runs stayed between 255.36 and 280.11 MHz.

The port alone gained about 30%. Its worst path on bd22209 was the line end compare into the row counter, and now it is the h_start compare of the first clock after a start, which must read the set directly because the channel loads a new set in that clock:

```
Info:   clk-to-q  0.40  0.40 Source p_line_len_TRELLIS_FF_Q.Q
Info:  setup  0.00  6.34 Source port.row_TRELLIS_FF_Q_8.CE
Info: Max frequency for clock 'clk_pix': 157.85 MHz (PASS at 99.00 MHz)      (bd22209, seed 2)

Info:   clk-to-q  0.40  0.40 Source p_h_start_TRELLIS_FF_Q_8.Q
Info:  setup  0.29  4.96 Source port.col_ahead_TRELLIS_FF_Q_8.LSR
Info: Max frequency for clock 'clk_pix': 201.73 MHz (PASS at 99.00 MHz)      (fe4b7e7, seed 1)
```

With its band buffer the port is now limited on every seed by the one hop from an EBR output through the half-word select into its register (4.26 ns clock-to-out), which neither release changed. Its routing varied between 1.19 and 2.00 ns, against 1.13 to 1.29 ns on bd22209, which is why three seeds came out lower than before:

```
Info:   clk-to-q  4.26  4.26 Source buffer.block[5].mem.0.0.DOB9
Info:  setup  0.00  6.44 Source buffer.block[5].sample_TRELLIS_FF_Q_11.DI
Info: 4.44 ns logic, 2.00 ns routing
Info: Max frequency for clock 'clk_pix': 155.18 MHz (PASS at 99.00 MHz)      (fe4b7e7, seed 1)
```

The flywheel's worst path on bd22209 went from the frame period register through the loss limit adder into the compare (7.05 ns). Now it is its lock state logic from the armed flags (5.71 ns on seed 3).

`make unit-luts` gives LUT4 for the port and the flywheel. The band buffer is counted in the channel glue there, so its figures are read from the same stat (build/units/stat.txt). Flip-flops are from the same stat.

| Unit | LUT4 bd22209 | LUT4 fe4b7e7 | FF bd22209 | FF fe4b7e7 |
|---|---|---|---|---|
| Port | 159 | 204 | 170 | 249 |
| Flywheel | 190 | 204 | 44 | 88 |
| Band buffer, 720p | 484 | 470 | 434 | 449 |
| Band buffer, 540p | 392 | 392 | 370 | 392 |
| Band buffer, 360p | 246 | 246 | 311 | 325 |
| Band buffer, 270p | 183 | 183 | 292 | 306 |

Not checked here: the whole design was not placed and routed on this change, so the pixel clock figures of the release seeds are still to be measured, and so is the routed delay of the new shadow set path into the flywheel's limits, a crossing from the register clock that flow/crossings.csv already covers with its shadow set row. Hold is unchecked, as above.

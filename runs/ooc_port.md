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

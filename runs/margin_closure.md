# Closure of release 1.2

Release 1.1 met every clock on four of its eight seeds and never routed the
committed seed 3. Its failing paths were grouped by kind before any change
(runs/engine_causes.md): nets between units, RAM and multiplier outputs,
wide enables and resets, cells far from their neighbours, and, on half the
seeds, router2's overuse growing again until the time limit. The attempts
below each went after one kind of cause. Every run is nextpnr-ecp5 on the
LFE5U-85F with the static placer, the floorplan of release 1.0 and router2
with timing-driven rip-up, unless the row says otherwise.

## Router settings on the release 1.1 netlist

The four seeds of 9c0bfd1 that diverged were routed again from the same
placements (the placement files are identical) with the flow changed in one
setting at a time.

| Seed of 9c0bfd1 | release flow | without `--tmg-ripup` | `--router2-alt-weights` |
|---|---|---|---|
| 2 | diverged, limit | routed at iteration 110, engine 78.72 MHz | not run |
| 3 | diverged, limit | diverged (3,235 wires at 18, 19,950 at 39), stopped | 5,054 wires at 40, 2,255 at 207, stopped |
| 4 | diverged, limit | diverged (237 at 30, 13,883 at 79), stopped | routed at iteration 1,209 in 66 minutes, meets: engine 90.91, src0 175.72, src1 190.22, pix 104.40, reg 67.11 MHz, hold 0.277 ns, crossings 3.96 ns |
| 5 | diverged, stopped | diverged (1,158 at 25, 16,461 at 58), stopped | not run |

Without rip-up the overuse grew again from the same iterations, so rip-up
is not the cause, and the one seed that routed without it missed the engine
clock by 12.5%. Rip-up therefore stays. The alternate weights turned the
divergence of seed 4 into a slow but steady descent. The runs marked stopped
were ended by hand to free their cores, and the heat map of seed 3 with the
default weights (`--router2-heatmap`) put the growing overuse over channel
0's stripe reader and engine lanes, columns 20 to 36 and rows 55 to 85,
where 1,893 stripe cells and 2,450 engine cells were placed.

## Registered paths between units

Commits e2001ec and 54deb57 gave every wide engine signal between units one
flop a RAM or multiplier row, without moving a stage of any loop
(runs/ooc_engine.md, runs/ooc_sequencer.md, runs/ooc_stripe.md). The
netlist of 4712807 has 44,518 flip-flops and 43,598 LUTs after packing,
against 41,650 and 41,849 for 9c0bfd1. `make -k -j4 pnr-seeds` and seeds 5
to 8 of it with the release 1.1 router settings:

| Seed | placer estimate, engine | fewest overused wires | outcome |
|---|---|---|---|
| 1 | 76.05 MHz | 2,364 at iteration 19 | growing, 4,726 at 31, stopped |
| 2 | 83.22 | 1,925 at 19 | growing, 6,126 at 32, stopped |
| 3 | 77.92 | 3,905 at 16 | growing, 6,973 at 27, stopped |
| 4 | - | - | still in strict legalisation after 17 minutes, stopped |
| 5 | 79.89 | 0 at 119 | meets: engine 91.02, src0 156.69, src1 172.32, pix 80.39, reg 67.52 MHz, hold 0.090 ns, crossings 1.03 ns |
| 6 | 85.76 | 3,134 at 17 | growing, 5,296 at 27, stopped |
| 7 | 82.72 | 456 at 35 | growing, 3,675 at 69, stopped |
| 8 | - | - | still in strict legalisation after 17 minutes, stopped |

The registers removed the long nets of the cause table on the seed that
routed, but the netlist is larger and diverged on five seeds, so this
attempt was stopped after about 15 minutes of routing in favour of the next.

## Spreading the placement

HeAP with a lower density limit spreads the cells that the static placer
packs over the stripe reader and the lanes. On the netlist of 4712807 (the
same RTL as the release) with router2's default weights:

| Run | Seed 3 | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| `--placer heap --placer-heap-beta 0.75` | no placement | not run | estimate 91.73 MHz, 190 wires at iteration 53, stopped | not run |
| `--placer heap --placer-heap-beta 0.8 --placer-heap-cell-placement-timeout 50000` | no placement | no placement | estimate 91.73 MHz, fewest 177 wires at iteration 43, then 1,274 at 89, stopped | estimate 93.33 MHz, fewest 512 at 38, then 1,725 at 75, stopped |
| the same with `--placer-heap-no-ctrl-set` | no placement | no placement | | |

Every failed placement stopped on a capture register of channel 1 in its
source band (`Unable to find legal placement for cell
'core.channel[1].channel.capture.pipe3_TRELLIS_FF_Q_9' ... after 10001
attempts`). HeAP gave the best engine estimates of any run, 91.73 and
93.33 MHz against 76 to 86 MHz from the static placer, but the overuse grew
again after iteration 40 as it did with the static placements, and the
committed seed could not be placed at all with the source bands of the
floorplan.

## Release flow: registered paths with the alternate weights

The release commit 66150c2 is the netlist of 4712807 routed with
`--router2-alt-weights` and a 150-minute limit, because the alternate
weights had turned seed 4 of 9c0bfd1 from divergence into a routed design.
`make -k -j4 pnr-seeds` and `make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7
8"` from a fresh clone:

| Seed | fewest overused wires | at the end | outcome |
|---|---|---|---|
| 3 (committed) | 2,748 at iteration 346 | 2,882 at 366 | 150-minute limit |
| 1 | 853 at 341 | 1,046 at 682 | limit |
| 2 | 1,317 at 513 | 1,317 at 513 | limit |
| 4 | - | - | `Unable to find legal placement for all cells` after 95 minutes of strict legalisation |
| 5 | 518 at 513 | 845 at 835 | limit |
| 6 | 2,324 at 327 | 2,753 at 342 | limit |
| 7 | 4 at 1,491 | 346 at 2,463 | limit |
| 8 | - | - | strict legalisation until the limit |

```
seed3: misses, nextpnr stopped at the 150-minute limit
seed4: misses, nextpnr did not finish, exit status 125
seed rule not met: committed seed3 misses, 0 of 3 others meet
```

The placements are those of 4712807 (the same engine estimates, 76.05 to
85.76 MHz on the seeds that left legalisation). The alternate weights kept
the overuse from running away as it did with the default weights, but it
stalled between a few hundred and three thousand wires, and seed 7, which
came down to four, grew again. On this netlist they are worse than the
default weights, which routed seed 5 in 119 iterations. The placement of
the committed seed is runs/release_1.2_seed3.png.

## Rip-up on all eight seeds

The rip-up question was left open with the runs of 9c0bfd1 above. The
release netlist 66150c2 was routed again on every seed that its placement
legalises, with router2's default weights and without `--tmg-ripup`, and
compared with the same placements routed with the rip-up (4712807, the
same RTL). Seeds 4 and 8 were not run, because their strict legalisation
does not end.

| Seed | placer estimate, engine | with rip-up | without rip-up |
|---|---|---|---|
| 1 | 76.05 MHz | fewest 2,364 at iteration 19, growing | fewest 2,832 at 20, 5,635 at 32, stopped |
| 2 | 83.22 | 1,925 at 19, growing | 1,940 at 17, 7,647 at 32, stopped |
| 3 | 77.92 | 3,905 at 16, growing | 3,646 at 17, 7,644 at 28, stopped |
| 5 | 79.89 | routed at 119, meets, engine 91.02 MHz | routed at 86, engine 85.40 MHz, misses |
| 6 | 85.76 | 3,134 at 17, growing | 3,180 at 17, 6,457 at 29, stopped |
| 7 | 82.72 | 456 at 35, growing | 538 at 32, 3,765 at 60, stopped |

The overuse turns and grows from the same iterations either way, so the
rip-up does not cause the divergence, and the one placement that routes
meets the engine clock only with it. The rip-up stays in the flow, with
this reason beside the setting in the Makefile.

## Cells placed far from their neighbours

The pre-route script now writes every cell that lies at least 12 tiles from
the median of the cells on its small nets (fanout up to 16), and
`python3 flow/cause_table.py stranded` sums them by unit. On the placements
of 66150c2 about half of them are in the engine lanes, most of them product
and coefficient registers of the multipliers:

```
seed3: 8773 of 88950 cells at least 12 tiles from their neighbours, 1756 at least 30
    ch1 lane 2 811 (284), ch0 lane 1 803 (262), ch1 lane 1 754 (253), ch0 lane 2 654 (146), ...
lane 0 g_vmul_y[*].p  at (17, 31), neighbours at (49, 81), 82 tiles
lane 1 g_slot[*].addr at (66, 55), neighbours at (118, 82), 79 tiles
```

The static placer had spread every lane's 24 multipliers over all three DSP
rows of its side (on seed 3, channel 0 lane 0 had 2, 7 and 15 in rows 10,
34 and 58), so a lane's registers sat between rows that are 24 to 48 tiles
apart.

## Lane rows

Each lane's 24 multipliers and 17 block RAMs were held in one DSP row and
one EBR row of its side (lane 0 in rows 10 and 22, lane 1 in 34 and 46,
lane 2 in 58 and 70), by regions of rows 0 to 28, 24 to 52 and 48 to 76
across the side. The first version held the lanes' logic in the same
regions. Its strict legalisation of the 55,867 logic cells had not ended
after 13 minutes on any of the eight seeds, against about a minute for the
release floorplan, and was stopped (seeds 3 and 4 after 17 minutes). The
static placer's analytic phase ignores regions, and its legaliser searches
at random around each cell's unconstrained position, so thousands of lane
cells that start outside their band take it a long time. The second
version holds only the multipliers and RAMs. They are legalised first, and
the lane logic then follows them in the analytic phase.

Release netlist 66150c2, second version, router2 with rip-up:

| Seed | placed wirelength (HPWL), before | after | placer estimate, engine | default weights | alternate weights |
|---|---|---|---|---|---|
| 1 | 721,421 | 542,306 | 68.28 MHz | routed at 114, meets: engine 93.50, src0 205.04, src1 180.02, pix 84.59, reg 82.09 MHz, hold 0.090 ns, crossings 1.65 ns | not run |
| 2 | 799,535 | 540,585 | 79.03 | fewest 1,051 at 26, 9,565 at 54, stopped | fewest 2,849 at 64, stopped |
| 3 | 796,993 | 538,773 | 82.62 | routed at 94, engine 89.41 MHz, misses by 0.07 ns | fewest 2,077 at 60, stopped |
| 4 | no placement | 557,510 | 77.10 | routed at 137, engine 91.90 MHz, pix 74.13 MHz, misses by 0.02 ns | not run |
| 5 | 738,216 | 547,923 | 90.51 | fewest 302 at 45, 12,437 at 79, stopped | fewest 2,389 at 76, stopped |
| 6 | 620,571 | 551,301 | 72.91 | routed at 125, meets: engine 91.47, src0 158.68, src1 159.57, pix 79.40, reg 82.91 MHz, hold 0.090 ns, crossings 0.87 ns | not run |
| 7 | 695,079 | 549,242 | 90.00 | fewest 717 at 30, 9,665 at 62, stopped | fewest 2,642 at 64, stopped |
| 8 | no placement | 546,436 | 83.97 | fewest 933 at 29, 6,541 at 55, stopped | fewest 2,056 at 64, stopped |

The stranded cells fell from 6,561 to 8,773 a seed (1,746 to 1,951 at least
30 tiles away) to 4,889 to 5,256 (713 to 857), and the lane cells among
the far ones from 1,022 to 1,435 a seed to 387 to 529. Seeds 4 and 8 legalised for
the first time. Four seeds of eight routed, against one, and the committed
seed 3 routed for the first time on any netlist of this release. The
alternate weights were run on the seeds that the default weights did not
route and on seed 3, and after 60 to 76 iterations (about 15 minutes of
routing) stood at 2,000 to 2,900 overused wires, descending slowly as on
66150c2, so they were stopped and the flow went back to the default
weights.

Seed 3 missed on one path, from the sequencer's command register through
the phase-memory read logic, which synthesis had shared between the three
lanes, to lane 0's coefficient address register:

```
routing  3.32  3.71 Net core.channel[0].channel.ec_rend[0] (49,28) -> (28,59)
logic    ...        engine.g_addr[1].phase ... g_addr[2].phase ... g_addr[0].phase
routing  4.06 10.69 Net ...g_addr[0].phase.0.0_DO_2_LUT4_C_Z_LUT4_D_Z[2] (29,56) -> (31,26)
setup    0.00 11.18 Source core.channel[0].channel.engine.g_addr[0].luma1[1]_TRELLIS_FF_Q_2.M
1.60 ns logic, 9.58 ns routing
```

This is kind (a) of the cause table, a signal between units whose loads
sit in three RAM and DSP rows without a flop in each. Seed 4 missed the
pixel clock by 0.02 ns in the flywheel's frame period compare.

## One copy a lane of the address command

Commit 775c313 gives every lane its own registered copy of the command's
header, rendition, bank and load fields, and its own stage 1 copies and
phase memory logic (runs/ooc_engine.md, runs/ooc_sequencer.md). With the
lane rows and the default weights (bd22209), `make -k -j4 pnr-seeds` and
seeds 5 to 8 from a fresh clone:

| Seed | placer estimate, engine / pixel | fewest overused | outcome |
|---|---|---|---|
| 1 | 99.08 / 55.44 MHz | 0 at 111 | meets: engine 92.00, src0 191.17, src1 180.90, pix 74.45, reg 78.86 MHz, hold 0.090 ns, crossings 2.29 ns |
| 2 | 93.24 / 52.67 | 0 at 287 | misses the pixel clock at 72.96 MHz after the rip-up (engine 90.86) |
| 3 | 104.80 / 55.20 | 51 at 72 | failing arcs from 35 to 109 by iteration 100, then 25,436 at 174, stopped |
| 4 | 100.37 / 62.57 | 0 at 143 | meets: engine 94.25, src0 188.25, src1 174.25, pix 76.49, reg 78.29 MHz, hold 0.090 ns, crossings 1.59 ns |
| 5 | 102.43 / 52.33 | 209 at 54 | 23,544 at 116, stopped |
| 6 | 97.93 / 56.23 | 0 at 101 | meets: engine 92.15, src0 190.59, src1 169.81, pix 75.56, reg 80.27 MHz, hold 0.090 ns, crossings 1.97 ns |
| 7 | 90.26 / 60.90 | 623 at 30 | 26,627 at 73, stopped |
| 8 | 99.14 / 58.48 | 838 at 31 | 28,523 at 71, stopped |

The copies lifted the placer's engine estimate from 68 to 91 MHz to 90 to
105 MHz on every seed, and three seeds met every clock, but the committed
seed 3 diverged, and the pixel clock became the limit. Its placer estimate
was 52 to 63 MHz on every seed. The seed 2 report shows why:

```
clk-to-q  0.40  0.40 Source core.channel[1].channel.port_slice[0].port.in_window_TRELLIS_FF_Q.Q
routing   3.22  3.62 Net ...port_slice[0].port.in_window (79,86) -> (79,21)
routing   1.84  7.06 Net ...in_window_..._PFUMX_C0_Z[1] (80,23) -> (80,57)
routing   1.70  8.95 Net ...CCU2C_COUT_S0[4] (80,57) -> (80,31)
routing   2.06 11.19 Net ...LUT4_B_Z[0] (80,31) -> (81,69)
routing   2.34 13.71 Net core.channel[1].channel.port_slice[0].rd_en (81,69) -> (83,29)
1.50 ns logic, 12.21 ns routing
```

Port 0's pins are in rows 11 to 35 of its edge, but with the lanes holding
17 RAMs in each of EBR rows 22, 46 and 70 the placer put the stripe ring in
rows 22 and 46 and every band buffer in rows 70 and 82, so port 0's read
logic stretched from row 18 to row 84 (the placement of seed 3 is
runs/release_1.2_seed3_lane_rows.png). The seeds that diverged had failing
arcs from their first iterations (seeds 2 and 5 from iteration 1), which
the rip-up kept rerouting. The runs stopped by hand were ended to free
their cores once their overuse had passed 20,000 wires.

Seed 3 was routed once more with router2's heat maps
(`--router2-heatmap`, the same placement and settings) and stopped at
iteration 151. Its overuse sat on channel 0 between lane 2's DSP and EBR
rows, columns 38 to 52 and rows 62 to 74, on nets of the sequencer and of
lane 2:

| Iteration | overused wires (heat map sum) | sequencer | lane 2 | engine | channel glue | register block and top |
|---|---|---|---|---|---|---|
| 72 | 102 | 19 | 38 | 15 | 5 | 9 |
| 100 | 156 | 68 | 44 | 13 | 10 | 10 |
| 130 | 1,108 | 412 | 325 | 86 | 94 | 84 |
| 151 | 10,618 | 3,158 | 2,815 | 844 | 989 | 1,080 |

Seed 3 of bd22209 was also routed again from the same placement without the
rip-up. Its overuse came down to 17 wires at iteration 171 and then grew
again to 2,469 at iteration 293, when it was stopped, so the rip-up is not
what keeps the committed seed from routing.

## Band buffers next to their pins

Commit 41e4882 held each port's band buffer RAMs in the EBR rows next to its
pins (port 0 in rows 22 and 46, port 1 in 46, port 2 in 70, port 3 in 82),
which left the stripe ring the sites of rows 70 and 82. From a fresh clone,
with `make -k -j4 pnr-seeds` and seeds 5 to 8:

| Seed | HPWL, bd22209 | HPWL, 41e4882 | placer estimate, engine / pixel | fewest overused | last |
|---|---|---|---|---|---|
| 1 | 540,374 | 626,388 | 91.75 / 50.56 MHz | 10,341 at 12 | 16,173 at 20 |
| 2 | 559,848 | 607,032 | 89.15 / 63.80 | 6,379 at 13 | 10,591 at 24 |
| 3 | 561,766 | 604,429 | 87.66 / 57.21 | 5,550 at 16 | 13,825 at 27 |
| 4 | 561,290 | 600,735 | 93.29 / 54.82 | 5,607 at 15 | 10,331 at 25 |
| 5 | 553,601 | 609,101 | 93.72 / 64.57 | 5,862 at 14 | 13,938 at 27 |
| 6 | 557,396 | 625,251 | 91.78 / 63.16 | 9,554 at 13 | 16,425 at 21 |
| 7 | 562,187 | 625,179 | 92.16 / 61.76 | 8,924 at 13 | 15,451 at 22 |
| 8 | 571,553 | 611,402 | 94.94 / 61.38 | 7,342 at 15 | 15,403 at 25 |

Every seed diverged from its first iterations and was stopped at about
iteration 25. The port logic now sat near its pins (port 0 of channel 1 in
rows 20 to 49 instead of 18 to 83), but the placer's pixel estimate did not
improve, the wirelength grew by 7% to 16%, and the stripe ring went to rows
70 and 82 (on seed 3, 18 of channel 0's 20 banks), so its window data
crossed the side to lanes 0 and 1. The change was taken out again, and the
release keeps the floorplan of bd22209.

## Outcome

Seven attempts of four kinds were routed on all eight seeds, or on every
seed that legalised: registers between units (4712807), router settings
(alternate weights on 66150c2, no rip-up on 66150c2), placement (lane rows
on 66150c2, lane logic in the lane bands, band buffers next to their pins)
and a register copy a lane of the address command (bd22209). The HeAP
placement of the earlier section ran on seeds 1 to 4 only. The release
commit bd22209, with the lane rows, the per-lane copies and router2's
default weights, meets every clock on seeds 1, 4 and 6 (engine 92.00,
94.25 and 92.15 MHz) and misses the pixel clock by 0.24 ns on seed 2, but
the committed seed 3 diverges, so the seed rule is not met. Seed 3's best
figure is 89.93 MHz on 770a3e2, and on the release netlist of this work
89.41 MHz (lane rows on 66150c2), a miss of 0.07 ns.

The engine clock is no longer what limits the design. The per-lane copies
took the placer's engine estimate to 90 to 105 MHz on every seed, and every
seed of bd22209 that routed met the engine clock. What limits it is
routability: on half the seeds router2's overuse turns and grows after
iteration 30 to 70, with or without the rip-up, and on the seeds that do
route the pixel clock has 0.3% to 3% to spare, on port read paths that
stretch from the port's pins to its band buffers in the lower EBR rows. The
aim of an engine clock 5% above target was met on seed 4 only (94.25 MHz).
The bitstream of the release was packed from seed 1 of bd22209 (`make bit
SEED=1`, 1,580,591 bytes).

# Closure runs after the source-domain change

This record follows runs/pnr_core.md. Its committed run (seed 4 on the
netlist of c182b02, clocks constrained at their nominal frequencies) reached
clk_eng 87.81, src0 127.80 and src1 129.08 MHz, and router2 converged on
seed 4 only of seeds 1 to 8. Since then every input clock is constrained at
the top of its tolerance (sources 148.515 MHz, oscillator 27.00135 MHz, from
which nextpnr derives clk_eng 90.0045, clk_pix 74.2537 and clk_reg
27.00135 MHz), and `make pnr` also checks hold and bounds every clock crossing
one by one (runs/hold_and_crossings.md).

## What changed before the runs

- The source domain stays at its pins. Capture writes pairs, row ends and
  frame starts into a 16-entry pair FIFO in LUT RAM, and the ring writer and
  the stripe ring run on the engine clock. The 7.15 ns shared bank write
  address of the old source path is gone.
- The stripe reader aligns lane 0 once in a pipelined shifter and takes lanes
  1 and 2 at bounded offsets, with registered edge words
  (runs/stripe_reader.md). scl_stripe alone went from 5,686 to 4,667 LUT4 and
  from 1,456 to 892 PFUMX, and its largest select net from 254 to 56 loads.
- The engine keeps only the phase of each in-flight row, fetches the vertical
  coefficients on headers, and adds chroma product n into slot bank n, which
  removed 210 DPR16X4 and 1,296 product mux cells per engine
  (runs/engine_congestion.md). Reset and select nets over 400 loads were
  replicated.
- The floorplan puts each source domain (capture, the pair FIFO, the
  source-side resets and synchronizers) in a band along the top edge over its
  own pins: columns 12 to 66 and 68 to 104, rows 0 to 12.

## First run with the pair FIFO

RTL of 9d33450 (the pair FIFO, the stripe reader, the engine changes and the
source bands), `make -k -j4 pnr-seeds`. Every seed placed and routed, where
only seed 4 of eight did on c182b02. The source clocks met on seven of eight
figures, and the crossing check listed 3,064 crossings in 36 rows and bounded
each one.

```
              target     seed4     seed1     seed2     seed3
src0_clk    148.5150    153.89    168.35    154.01    163.51
src1_clk    148.5150    148.96    164.64   147.73*    149.93
clk_eng      90.0045    83.67*    85.43*    79.52*    84.54*
clk_pix      74.2537    101.69     98.43     99.87     94.61
clk_reg      27.0013     90.51     73.12     81.18     75.05
hold        slack ns     0.090     0.273     0.306     0.090
crossings  margin ns      3.21      3.31      3.42      3.09
```

On every seed the engine clock's worst path ended in the sequencer's frame
setup and band state: a per-rendition register (start_row, start_pos,
start_slot, band_index) loaded through a decode of init_rend or rend and the
frame-start gate, with 10.8 to 11.3 ns of routing over four or five LUTs
because the sequencer's cells spread over the whole side (columns 5 to 60
and rows 7 to 65 of channel 0 on seed 4). Seed 4's path, for example:

```
clk-to-q  0.40   0.40 channel[1].channel.frame_start
routing   2.68   3.07 frame_start (82,18) -> (83,51)
routing   2.13   6.03 sequencer.cmd_rows CE term (83,51) -> (83,26)
routing   5.07  11.95 sequencer split_ctx DI term (83,26) -> (75,59)
setup     0.00  11.95 sequencer.start_slot[0].CE
```

The crossing check's table rejected the bound of one engine period for the
FIFO's LUT RAM read on this run (design review C8), which nextpnr does not
time; the row now has no bound and rests on the write pointer's.

## Two attempts on the sequencer

A floorplan region for each sequencer (columns 20 to 56 and 69 to 105, rows
12 to 50) stalled the static placer's strict legalisation on both seeds tried
(4 and 3): the log stopped at "Strict legalising 51795 cells" for 36 minutes,
and both runs were stopped. It was not kept.

One-hot write enables from flops for the per-rendition setup and band
registers (5dcc1c5) took those registers out of LUT RAM into flops. The engine
clock then fell to 67.05 and 72.95 MHz on seeds 1 and 3, with the worst paths
in the tile restore's selection of the same registers by rendition (7.89 ns
of routing from (100,36) to (98,76) on seed 1), and seeds 4 and 2 stalled in
strict legalisation for 25 minutes. The change was reverted (8531fee).

## Committed run

RTL of 8531fee (the first run's design with the capture fixes of the review's
C4, C5 and C7, the per-lane header copies of the engine and the source input
delays), `make -k -j4 pnr-seeds`. Seeds 1 and 3 placed and routed. Seeds 2
and 4 stopped at "Strict legalising 51772 cells" and wrote nothing more for
20 minutes, the same stall as above, so they were stopped. The committed seed
is now 3, and each nextpnr run has a time limit (PNR_TIMEOUT, 75 minutes)
after which the run fails instead of hanging.

```
              target     seed3     seed1     seed2     seed4
src0_clk    148.5150    170.94    164.58         -         -
src1_clk    148.5150    182.45    170.07         -         -
clk_eng      90.0045    81.97*    78.63*         -         -
clk_pix      74.2537     95.32     98.90         -         -
clk_reg      27.0013     65.72     74.01         -         -
hold        slack ns     0.090     0.090         -         -
crossings  margin ns      2.28      2.81         -         -
* misses its target, seed3 is the committed seed
```

The seed 3 figures come from the run with seed 4 as the committed seed; the
Makefile's seed change alters no nextpnr input. Before and after, per clock
(MHz, committed seed first):

| Clock | Target | c182b02, seed 4 | 9d33450, seeds 4, 1, 2, 3 | 8531fee, seeds 3, 1 |
|---|---|---|---|---|
| src0_clk | 148.515 | 127.80 (at 148.5) | 153.89, 168.35, 154.01, 163.51 | 170.94, 164.58 |
| src1_clk | 148.515 | 129.08 (at 148.5) | 148.96, 164.64, 147.73, 149.93 | 182.45, 170.07 |
| clk_eng | 90.0045 | 87.81 (at 90) | 83.67, 85.43, 79.52, 84.54 | 81.97, 78.63 |
| clk_pix | 74.2537 | 107.02 | 101.69, 98.43, 99.87, 94.61 | 95.32, 98.90 |
| clk_reg | 27.00135 | 83.71 | 90.51, 73.12, 81.18, 75.05 | 65.72, 74.01 |
| seeds routed | | 1 of 8 | 4 of 4 | 2 of 4 |

Both source clocks now meet with 15% to 23% to spare, and every crossing
(3,066 in 36 rows) is bounded, with at least 2.28 ns of margin. nextpnr's hold
check passed on both seeds with 0.090 ns of slack. The engine clock misses on both. Its worst path on seed 3
runs from the channel's frame start, placed by the ring writer near the top
edge, through the sequencer's frame setup:

```
clk-to-q  0.40   0.40 channel[1].channel.frame_start
routing   3.37   3.76 frame_start (84,19) -> (73,47)
routing   2.02   7.62 sequencer init_count term (81,47) -> (74,24)
routing   2.58  11.91 sequencer init_count term (74,45) -> (74,11)
setup     0.29  12.20 sequencer.ring_acc.LSR
1.60 ns logic, 10.60 ns routing
```

Every engine-clock path that limits a seed on these two runs lies in the
sequencer's frame setup and band state, whose 10,000 cells spread over most of
their side and whose control nets fan out to wide per-rendition registers. The
three attempts on the engine clock were the source-domain and stripe changes
(first run), a sequencer region and one-hot setup enables (above). The next
step is a register stage on the frame start into the sequencer, with copies
per group of setup registers, and a pipelined tile restore.

Utilization of seed 3 beside the architecture's estimates:

| Resource | Used | Device | Architecture |
|---|---|---|---|
| LUT4 after packing | 38,296 | 83,640 | 48,600 |
| Flip-flops | 40,794 | 83,640 | |
| DP16KD | 185 | 208 | 186 |
| MULT18X18D | 144 | 156 | 144 |
| I/O registers in IOLOGIC and SIOLOGIC | 152 + 32, every source input with its delay | 224 + 141 | |

runs/pnr_closure_seed3.png is the placement of the committed seed before
routing, each channel on its side with its source domain in the band along
the top edge.

## Fourth attempt: restore in the pick cycle, timing-driven rip-up

Three changes went into this run, each from the reports above.

- **Sequencer.** The band-start state of the rendition that the scheduler
  offers is registered while the pick is pending, so the tile restore reads
  flops and the tile switch stays at 8 cycles. The setup arithmetic and the
  position registers take their enables from their own state copies without
  the frame-start and reset gate, the column enables come from a flop
  (col_more) instead of a 12-bit compare, the frame start reaches the
  sequencer in four kept copies, and a one-hot rendition flop enables the
  per-rendition flag and slot writes. The ring writer's overrun check ends
  on a flop instead of a 10-bit zero test (seed 1's worst path above). The
  sequencer alone went to 164.4 MHz out of context (static placer, seed 1).
- **Router.** `--tmg-ripup` makes router2 rip up and reroute the nets of
  failing paths. On the placement of 8531fee seed 3 alone it took the engine
  clock from 81.97 to 90.08 MHz, every other clock still met.
- **Source bands to row 22.** Every flip-flop of a logic tile shares its
  clock and LSR, and the source domain has many small control sets, so each
  takes whole tiles of the band. With rows 0 to 12, HeAP stopped with "Unable
  to find legal placement for cell 'core.channel[1].channel.capture.pipe2_...'"
  and the static placer stayed over 13 minutes in strict legalisation on seeds
  1 and 3 of the first sequencer netlist.

Runs on the way, each on one seed unless noted:

| Netlist | Placer, router | Seed | clk_eng (MHz) | Outcome |
|---|---|---|---|---|
| 8531fee | HeAP, router2 | 1 | 75.31 | clk_pix 71.28 also missed |
| 8531fee | HeAP, router2 | 3 | - | capture register not placeable in the source band |
| 8531fee | static, router2 with rip-up | 3 | 90.08 | every clock met |
| f494998, bands to row 12 | static, router2 | 1 to 4 | - | 1 and 3 stalled in strict legalisation, 2 and 4 stopped to free the build folder |
| f494998, bands to row 22 | static, router2 with rip-up | 2 | 89.72 | start_slot reset term decoded from rend, 11.15 ns |
| f494998, bands to row 22 | static, router2 with rip-up | 1 | - | router2 held 4 or 5 overused wires and 77 to 85 failing arcs to iteration 520, stopped |
| f494998, bands to row 22 | static, router2 with rip-up | 4 | 90.54 | src0_clk 132.70 MHz; 56 failing arcs until rip-up ended at iteration 1,500, routed after 65 minutes of router2 |
| f494998, bands to row 22 | static, router2 with rip-up | 3 | - | overuse rose to 4,140 wires by iteration 39, stopped |

Rip-up keeps rerouting while any arc fails its slack, up to iteration 1,500,
so on a placement that cannot meet a clock router2 takes over an hour before
it settles. The time limit of a run is now 100 minutes, so that such a seed
still reports its figures. The one-hot rendition flop went in after
the 89.72 MHz run, whose only failing path it removes.

## Closing run

RTL of 8447e5c (the fourth attempt with the status fixes of the register soft
reset and the late count), `make -k -j4 pnr-seeds`, static placer, router2
with rip-up, source bands to row 22. Strict legalisation took about 15
minutes on every seed.

```
              target     seed3     seed1     seed4
src0_clk    148.5150    168.21    173.31    156.10
src1_clk    148.5150    187.27    189.65    186.60
clk_eng      90.0045     93.10     92.65     96.01
clk_pix      74.2537    105.12    108.81    100.61
clk_reg      27.0013     82.00     82.68     85.64
hold        slack ns     0.277     0.090     0.273
crossings  margin ns      3.47      3.37      3.53
result                   meets     meets     meets
committed seed meets, 2 of 2 others meet
```

Seed 2 was still routing when this table was taken, with 660 overused wires
and 20 failing arcs at iteration 38, and was stopped to free the machine for
the release run. In the release run of the same RTL (runs/release_1.0.md) it
reached the 100-minute limit with the overuse still growing.

| Clock | Target | 8531fee, seeds 3, 1 | 8447e5c, seeds 3, 1, 4 |
|---|---|---|---|
| src0_clk | 148.515 | 170.94, 164.58 | 168.21, 173.31, 156.10 |
| src1_clk | 148.515 | 182.45, 170.07 | 187.27, 189.65, 186.60 |
| clk_eng | 90.0045 | 81.97, 78.63 | 93.10, 92.65, 96.01 |
| clk_pix | 74.2537 | 95.32, 98.90 | 105.12, 108.81, 100.61 |
| clk_reg | 27.00135 | 65.72, 74.01 | 82.00, 82.68, 85.64 |

The placer's own estimate of the engine clock rose with the sequencer change
from 71.8 MHz (8531fee, seed 3) to 78.3 to 94.5 MHz on the four seeds. The
engine clock's worst path on seed 3 is now the stripe reader's edge select,
8.50 ns of one net from edge_hot to the edge_y mux:

```
clk-to-q  0.40   0.40 channel[0].channel.stripe.edge_hot[2]
routing   8.50   8.90 edge_hot[2] (18,39) -> (21,72)
routing   1.18  10.74 edge_y mux, three LUTs in (21,72) and (22,72)
setup     0.00  10.74 stripe.edge_y.DI
1.06 ns logic, 9.68 ns routing
```

| Resource | 8531fee, seed 3 | 8447e5c, seed 3 | Device |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry and LUT RAM halves) | 41,280 | 41,544 | 83,640 |
| Flip-flops | 40,794 | 41,158 | 83,640 |
| DP16KD | 185 | 185 | 208 |
| MULT18X18D | 144 | 144 | 156 |

## Not checked

Seeds 2 and 4 of the netlist of 8531fee were not placed. The hold check covers
paths inside one clock only (runs/hold_and_crossings.md). The pins are not
timed by nextpnr, and their budgets are in the interface specification.

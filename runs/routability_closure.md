# Routability and pixel clock closure, release 1.3

Release 1.2 (bd22209) met every clock on seeds 1, 4 and 6, missed the pixel
clock by 0.24 ns on seed 2, and router2 diverged on seeds 3, 5, 7 and 8. This
record follows the work of release 1.3 on both limits. The heat maps of the
diverged seeds are summed in runs/routing_demand.md and the routed pixel paths
of bd22209 are grouped in runs/pixel_paths.md. Every run below used nextpnr
0.11.1 with the flow's settings (`--placer static`, router2 with
`--tmg-ripup`, default weights) unless it says otherwise.

## What the two readings showed

The pixel paths of all four routed seeds were long because each port's logic
sat 46 to 60 columns in from its pins, between the channel's active set and
its band buffer's read stage in EBR rows 70 and 82, and its loops ran from
one to the other and back (76% to 88% routing in every group). The line
window loop, the hop from the window compare to the read stage, the active
set into the port and the flywheel's limit adders made up the 40 worst
pairs of every seed. The 0.78 ns crossing margin of seed 2 turned out to be
one of these pixel paths (the flywheel's loss limit compare into `all_black`),
which ends on a register that the start event flags reach too. The crossing's
own margin was 6.40 to 7.62 ns on the four seeds.

Every diverged seed turned in a window of 12 by 12 tiles where a lane and the
sequencer were packed together beside the lane's EBR row (lane 2 of channel 0
on seeds 3, 5 and 8, lane 1 of channel 1 on seed 7), at 10.8 to 11.6 slice
cells a logic tile against 8.2 to 8.8 on the side. The heat was on the lane's
and the sequencer's own nets, 69% to 77% of it on the longer spans, and none
on the DSP, EBR or global wires. The rip-up's failing arcs led the growth
only on seed 3. On seeds 7 and 8 the overuse grew by half before the failing
arcs rose.

## Port logic held at its pins, on the bd22209 netlist

Commit 35ccce6 held each port's logic (`port_slice[p].port`) in a region of
columns 1 to 14 (112 to 125 on the right) over its own pin rows. On the
netlist of bd22209 the placer's pixel estimate rose from 55.44 to 86.18 MHz on
seed 1 and from 55.20 to 74.97 MHz on seed 3, but routing got worse on every
seed that was tried:

| Seed | placer estimate, engine / pixel | fewest overused | last | bd22209 fewest |
|---|---|---|---|---|
| 3 | 100.81 / 74.97 MHz | 2,834 at 21 | 8,667 at 36, stopped | 51 at 72 |
| 5 | 99.33 / 74.28 | 3,216 at 17 | 4,238 at 26, stopped | 209 at 54 |
| 7 | 98.41 / 87.05 | 2,669 at 22 | 3,487 at 30, stopped | 623 at 30 |
| 8 | 94.92 / 74.97 | 4,170 at 17 | 5,324 at 25, stopped | 838 at 31 |

The heat map of seed 5 at iteration 19 put the overuse on channel 1's
engine and stripe reader nets at columns 88 to 102 and rows 36 to 48, and the
placement showed why: with the ports at the edges the placer pulled six to
eight band buffer RAMs a side up into EBR rows 22 and 46 and pushed up to five
ring RAMs a side down to row 82. Holding the ring's RAMs in the three lane
EBR rows (rows 12 to 76 of the side) did not help:

| Seed | placer estimate, engine / pixel | fewest overused | last |
|---|---|---|---|
| 3 | 102.80 / 79.40 MHz | 2,648 at 23 | 8,564 at 39, stopped |
| 5 | 106.97 / 75.32 | 2,107 at 22 | 8,911 at 40, stopped |
| 7 | 98.49 / 73.27 | 3,991 at 17 | 8,906 at 28, stopped |
| 8 | 98.29 / 77.20 | 2,343 at 22 | 8,414 at 39, stopped |

Its heat map of seed 5 spread the overuse over channel 0's lanes 0 and 1
and the core nets (columns 16 to 40, rows 16 to 48), with no single unit
ahead. The ring rows were not kept.

## The port read a clock ahead

The port now keeps its line and window state one clock ahead and requests
each sample from registers, the band buffer registers the request in a stage
0 beside its RAMs, and the flywheel holds its loss and free limits in
registers (specification, Band buffer reads). A lockstep testbench runs the
port, band buffer and flywheel of bd22209 and of this change side by side on
random stimulus and compares every output every clock (`make -C
tests/unit/port equal`, 4,000,000 pixel clocks, in CI as `unit-port-equal`).
It caught a read request one clock late, a missing start term and limits
taken from the active set alone, which lag it by a clock after a commit, so
the limits are loaded from the shadow set in the commit clock. Out of
context (runs/ooc_port.md) the port alone went from 157.85 to 172.47 MHz to
201.73 to 209.47 MHz and the flywheel from 141.74 to 148.28 to 175.13 to
187.72 MHz on seeds 1 to 4.

## The legaliser stall on the new netlist

On the first netlist with this change (synthesized from af84e03, the RTL of
ad10dbb) every seed stopped at `Strict legalising 56629 cells` and wrote
nothing more for 20 minutes or longer, with the port regions (seeds 1 to 8)
and without them (seeds 3, 5, 7 and 8). Placement without any region got
through, and so did the floorplan without the source bands, which pointed at
the bands. HeAP then named the cell:

```
ERROR: Unable to find legal placement for cell
  'core.channel[1].channel.src_commit.d_TRELLIS_FF_Q_DI_LUT4_Z' of type 'TRELLIS_COMB' after 10001 attempts
```

That LUT drives the DI of `core.channel[0].channel.src_commit.d`, channel 0's
source copy of the commit. Synthesis had named it after channel 1, so the
floorplan held it in source band 1 and its flip-flop in source band 0, and
the packer keeps a LUT in the slice of the flip-flop whose DI it drives. The
two bands do not overlap, so the pair had no legal site, and the static
placer's strict legaliser, which has no attempt limit, never finished. In
the netlist of bd22209 this LUT carried channel 0's name. flow/floorplan.py
(f8137e2) now gives every LUT that drives a DI the region of its flip-flop
(88 LUTs), and seeds 3 and 5 legalised with and without the port regions:

| Placement, new netlist | seed 3, engine / pixel / source 0 | seed 5, engine / pixel / source 0 |
|---|---|---|
| port logic at its pins | 87.23 / 90.40 / 138.93 MHz | 88.67 / 85.78 / 127.91 MHz |
| port logic free | 91.08 / 69.94 / 149.23 MHz | 71.40 / 68.80 / 166.11 MHz |

These are the placer's estimates. On the routed seeds of bd22209 the pixel
clock came out 22% to 38% above its estimate and the engine clock 3% to 7%
below.

## Release run of eee50ae

With the port read change, the DI rule and the port logic free, `make -k -j4
pnr-seeds` and seeds 5 to 8 from a fresh clone (runs/release_1.3.md) gave
the table below. The runs that had passed 6,000 overused wires and were
still growing were stopped by hand to free their cores for the router
variants below. The seed table shows them as `no run`, because the stop
also ended the recipe before it wrote nextpnr's exit status.

| Seed | placer estimate, engine / pixel | fewest overused | outcome |
|---|---|---|---|
| 1 | 104.68 / 73.84 MHz | 2,483 at 33 | 13,021 at 45, stopped |
| 2 | 90.23 / 72.52 | 2,907 at 19 | 12,703 at 38, stopped |
| 3 | 91.08 / 69.94 | 2,798 at 19 | 46,565 at 52, stopped at the 150-minute limit |
| 4 | 52.91 / 75.93 | 0 at 77 | 5 failing arcs from iteration 77 to 1,500, then routed: misses the engine clock at 71.41 MHz (pixel 89.02) |
| 5 | 71.40 / 68.80 | 0 at 62 | meets: engine 92.98, src0 164.80, src1 181.23, pix 88.94, reg 76.49 MHz, hold 0.090 ns, crossings 2.51 ns |
| 6 | 89.23 / 75.57 | 3 at 224 | 28,097 at 401, stopped at the 150-minute limit |
| 7 | 100.42 / 69.40 | 2,052 at 37 | 6,634 at 48, stopped |
| 8 | 96.23 / 76.65 | 1,478 at 28 | 11,448 at 49, stopped |

The pixel clock has left the critical list. On seed 5 it met with 19.8% to
spare and on seed 4 with 19.9%, and its worst paths are the flywheel's lock
logic (a port's busy flag through `all_armed` and `take` to `irq_loss`,
11.24 ns on seed 5, 1.76 ns of it logic) and a pixel reset copy into a port's
line valid register (11.23 ns on seed 4, 10.55 ns of one route). The placer's
pixel estimate rose only from 52 to 63 MHz to 69 to 77 MHz, so holding the
port logic free left the hop to the band buffer long. Routability got worse:
the overuse bottomed out at 1,500 to 2,900 wires by iteration 20 to 37 on
five seeds where bd22209 came down to 51 to 838. Seed 4 shows the other
limit. Its lane 0 multiplier sat in its DSP row at (9, 10), but the tap
register feeding it at (52, 71) and the product register after it at
(48, 84), so the path was 5.23 and 5.32 ns of routing around 3.07 ns of
multiplier:

```
routing 5.23  ...engine.g_lane[0].u_lane.taps_c3_TRELLIS_FF_Q_29 (52, 71) -> ...g_hmul_c[1].p..._MULT18X18D (9, 10)
logic   3.07  ...g_hmul_c[1].p_TRELLIS_FF_Q_DI_MULT18X18D
routing 5.32  ...g_hmul_c[1].p..._MULT18X18D (9, 10) -> ...g_hmul_c[1].p_TRELLIS_FF_Q_4 (48, 84)
```

The smallest crossing margin of seed 5, 2.51 ns on the start event flags, is
again a pixel path into a register that the crossing reaches as well (the
flywheel's `irq_loss`), as runs/pixel_paths.md found for the 0.78 ns of
bd22209. runs/release_1.3_seed3.png is the placement of the committed seed.

## Router settings on the release netlist

Rip-up (the flow), no rip-up and the alternate weights with rip-up were run
on the same placements, each seed 3 to its 150-minute limit. The variant runs
shared the machine with the release run and were started 45 minutes after it,
so they had fewer iterations in the same time.

| Seed | rip-up (the flow) | no rip-up | alternate weights |
|---|---|---|---|
| 1 | 13,021 at 45, stopped | 1,964 at 25, then 8,245 at 40, stopped | 1,216 at 360, then 1,433 at 664, stopped |
| 2 | 12,703 at 38, stopped | 2,806 at 20, then 10,584 at 36, stopped | 1,196 at 706, 1,284 at 708, stopped |
| 3 | 46,565 at 52, at the limit | 2,798 at 19, then 49,208 at 53, at the limit | 1,046 at 873, then 1,759 at 959, at the limit |
| 4 | routed, engine 71.41 MHz | routed, engine 73.54 MHz (pixel 92.57) | routed, engine 72.34 MHz (pixel 88.00) |
| 5 | meets, engine 92.98, pixel 88.94 MHz | meets, the same figures as the flow | meets: engine 99.65, pixel 84.78, src0 184.16, src1 150.29, reg 86.48 MHz |
| 6 | 3 at 224, then 28,097 at 401, at the limit | routed, engine 74.82 MHz (pixel 80.46) | 86 at 1,591, then 450 at 1,880, stopped |
| 7 | 6,634 at 48, stopped | 1,008 at 24, then 16,960 at 57, stopped | 175 at 721, then 1,028 at 1,525, stopped |
| 8 | 11,448 at 49, stopped | 1,484 at 26, then 9,141 at 48, stopped | 778 at 830, 787 at 898, stopped |

Without rip-up router2 finishes wherever the overuse reaches zero, so seeds
4, 5 and 6 routed, but the diverging seeds diverged from the same
iterations as with it, and seeds 4 and 6 missed the engine clock by 16% to
20%. With rip-up seed 4 spent iterations 77 to 1,500 on five failing arcs
with no overuse. With the alternate weights the overuse fell slowly for
hundreds of iterations on every seed, routed seed 5 with the best engine
figure of the release (99.65 MHz, 10.7% above target) and seed 4 with the
engine miss of the other settings, and then, on the other six seeds, reached
its fewest wires (86 to 1,216) between iterations 360 and 1,591. It then
grew again on seeds 1, 3, 6 and 7, more slowly than with the default
weights, and was still near its fewest on seeds 2 and 8 when they were
stopped. The variant runs still
going at the end of the release run were stopped then, 108 minutes after
they started. The flow keeps rip-up with the default weights: it is the setting
that the release's seed rule is judged on, and neither variant routed the
committed seed.

## Port logic at its pins, on the release netlist

The floorplan of f8137e2 (the port regions with the DI rule) was routed on
the release netlist for seeds 3 and 5. Seed 5 routed with the pixel clock at
102.45 MHz, but source 0 missed at 145.71 MHz (engine 92.15 MHz), and seed 3
diverged (9,996 overused wires at iteration 50, stopped), so the port regions
were not taken back.

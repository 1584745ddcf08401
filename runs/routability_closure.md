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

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

## Outcome

Four attempts of different kinds, fixes of the reported path, router
settings, registers between units and a spread placement, each removed
what it aimed at and none routed the committed seed. The registers took the
long nets between units off the one seed that routed (engine 91.02 MHz on
seed 5 of 4712807, whose worst engine path and crossing margins are in
runs/release_1.2.md), but they added about 2,900 flip-flops, and the
divergence, which had been the failure of half the seeds of release 1.1,
became the failure of five of the six seeds that left legalisation. What
limits the engine clock now is routability over the stripe readers and
engine lanes and the committed seed's placement (engine estimate 77.92
MHz), not a path that a register can shorten. The bitstream of the release
was packed from seed 5 of 4712807 (`make bit SEED=5`, 1,643,072 bytes).

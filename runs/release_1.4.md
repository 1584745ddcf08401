# Release 1.4

Release 1.4 is commit 5ac97e4. It mends the stripe reader's header count.
A frame start takes priority over the sequencer's header states, so it can
cut a tile row's group of three headers after the first or the second. The
reader cleared its count only on a column request, so after such a cut the
next frame's first group loaded the row base and edge limits on its third
header, and that frame's first tile row read the ring from the cut frame's
row base. Row 0 of rendition 0 came out with wrong luma in the left tile.
The reader now clears the count on every cycle without a header, since the
three headers of a group go out on consecutive cycles.

The other units that follow request groups were read for the same fault.
The engine's header index and each lane's copy of it already fall back to
zero on any cycle without a header. The sequencer clears its own count when
it restores a tile, before any header of the new frame. The scheduler's
keys are cleared at every frame start, and the stripe reader's fetch stream
restarts on the first column after every header group. None of them needed
a change.

Every full-size target was run on 5ac97e4 from a fresh clone, with an empty
build folder and its own empty HOME, on the 15-core machine with the targets
side by side. Synthesis ran once first. The new tests came in later commits
(2a42742 for the top-level scenario, 23c739c for the unit case) and were run
from a fresh clone of 2a42742, whose RTL is that of 5ac97e4.

```
git clone <repository> 5ac97e4 && cd 5ac97e4
make synth
make -k -j4 pnr-seeds &  make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8" &
make schedule; make tb-smoke; make unit-luts
make tb-full &  make tb-netlist && make tb-netlist-4state &  make tb-netlist-lock &
make bit SEED=2
git clone <repository> 2a42742 && cd 2a42742
.ci/run; make -j3 tb-coverage
```

## Tests that fail before the mend

| Test | Stripe reader of 9512079 | Stripe reader of 5ac97e4 |
|---|---|---|
| `tb-header-cut` (CI) | 44 passed, 10 failed: port 0 line 0 differs after every cut, for example column 37 0x65d0 where the model gives 0x64d0 | 54 passed, 0 failed |
| `make -C tests/unit/stripe test` | 130,610 passed, 8,960 failed (every tap check of the cut-group case) | 139,570 passed, 0 failed |

The top-level scenario steers four non-kept early frame starts into a
header group. On the short case the engine still runs the last bands'
tile rows only for starts 15 to 18 lines early (at D = 16), so those are the
lines used. From 19 lines on the sequencer is already idle when the early
frame start arrives, so a start there cuts no group. Each frame start
reached the sequencer as aimed:

```
source frame 108, 15 lines early less a hold of 101 ns, aimed at 1 header: ST_HEAD after 1 header
source frame 120, 16 lines early less a hold of 19 ns, aimed at 2 headers: ST_HEAD after 2 headers
source frame 132, 17 lines early less a hold of 146 ns, aimed at 1 header: ST_HEAD after 1 header
source frame 144, 18 lines early less a hold of 6 ns, aimed at 2 headers: ST_HEAD after 2 headers
```

The checks of the scenario were each seen to fail on a planted fault in a
copy of the testbench: only one-header cuts ("no frame start came after
exactly two headers of a group"), an unsteered hold of 400 source clocks,
a hold left out of the early-line measurement, and a latency spread of
1.90 engine cycles.

## What each printed

| Command | Time | Last lines |
|---|---|---|
| `make synth` | 3 min 17 s | 28,655 LUT4, 5,705 CCU2C, 45,672 TRELLIS_FF, 185 DP16KD, 144 MULT18X18D |
| `make schedule` | 31 s | `no run has a late line, an overrun or a port overlapping its next engine frame`, with `4:3 cut on port 0 alone, D = 18, +100/-50` as the one run with less than one row of some slack; runs/schedule/ unchanged |
| `make tb-smoke` | 9 s | `1924 control samples, 0 unknown`, `1 passed, 0 failed` |
| `make unit-luts` | 62 s | stripe reader 5,218 to 5,256 LUT4, `sequencer and scheduler: 3787 to 3873 LUT4, +2.3%, limit +10%` |
| `make tb-full` | 31 min | `full: 30 passed, 0 failed`, `full-loss: 35`, `full-commit: 31`, `full-relock: 41`, `full-crop: 34`, `full-crop-d12: 34`, `full-crop-d18: 34`, `full-crop-port0: 35`, `full-early-30: 41`, `full-early-44: 41`, each with 0 failed |
| `make tb-netlist` | 28 min | `netlist: 24 passed, 0 failed`, 17.098 ms simulated in 1,127 s, `ch0 frame start at the pins D + 16.43 to D + 16.75 pixel clocks`, `ch1 ... D + 16.09 to D + 16.09` |
| `make tb-netlist-4state` | 40 min (28 min of it compiling) | `netlist: 12 passed, 0 failed`, 56,906 unknown-value checks, 0.094 ms simulated in 683 s |
| `make tb-netlist-lock` | 72 min | `netlist: 24 passed, 0 failed`, 10,677,476 unknown-value checks, 17.070 ms simulated in 4,136 s |
| `make bit SEED=2` | 3 s | build/scl_top.bit, 1,595,550 bytes |
| `.ci/run` (2a42742) | 7 min 23 s | `2413206 passed, 0 failed` |
| `make -j3 tb-coverage` (2a42742) | 36 min | every scenario passed, `line coverage of rtl/ 2245/2310 = 97.2%, meets the 90% target` |

Every port of both channels matched the model bit-exactly in `make tb-full`,
with 0 overruns and LATE 0 on every port. Kept frames of the default sets
were 83.9% busy on channel 0 and 83.8% on channel 1 (BUSY 1,257,621 of
FRAME_CYCLES 1,499,775 and 1,500,075), other frames 31.6%, and the cuts
63.5%, 46.9% and 76.1%, the same as release 1.3, because the mend changes no
cycle of the schedule.

## Place and route

| Command | Time | Last lines |
|---|---|---|
| `make -k -j4 pnr-seeds` | 150 min | `seed rule not met: committed seed3 misses, 1 of 3 others meet` |
| `make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8"` | 150 min | `seed rule not met: committed seed5 misses, 0 of 3 others meet` |

```
              target     seed3     seed1     seed2     seed4
src0_clk    148.5150         -         -    184.03         -
src1_clk    148.5150         -         -    155.84         -
clk_eng      90.0045         -         -     92.23         -
clk_pix      74.2537         -         -    102.72         -
clk_reg      27.0013         -         -     76.19         -
hold        slack ns         -         -     0.090         -
crossings  margin ns         -         -      1.91         -
result                  misses    misses     meets    misses
seed3: misses, nextpnr stopped at the 150-minute limit
seed1: misses, nextpnr stopped at the 150-minute limit
seed4: misses, nextpnr stopped at the 150-minute limit
```

Seeds 5 to 8 also stopped at the limit. Seed 2 routed in 158 iterations
and 415 s of router2. Every other seed diverged, and the last and
fewest overused wires of each were these:

| Seed | Fewest overused | At iteration | At the limit | Iteration |
|---|---|---|---|---|
| 3 | 118 | 49 | 29,302 | 116 |
| 1 | 1,409 | 25 | 25,841 | 63 |
| 4 | 287 | 41 | 28,268 | 96 |
| 5 | 557 | 40 | 48,942 | 87 |
| 6 | 2,242 | 22 | 26,266 | 54 |
| 7 | 1,105 | 27 | 43,241 | 72 |
| 8 | 1,382 | 25 | 27,315 | 65 |

The placer's estimates after placement were 88.72 to 102.88 MHz for the
engine clock and 70.57 to 75.18 MHz for the pixel clock. On seed 2 the worst
engine path is the stripe reader's edge limit into the width division
(10.84 ns, channel 0), the worst pixel path port 3 of channel 1's row count
into its late flag (9.73 ns), and the smallest crossing margin the pixel
domain's loss, armed and idle levels into source 1's first synchronizer
flop (4.82 ns against 6.73 ns). flow/check_pll.py passed on seed 2 with both
phase detectors at 27.00135 MHz. `make pnr` was not run, because after the
committed seed had stopped at the limit it would only have started seed 3
again. No ECO was made, and no ECO script or patch exists for this release.
The placement picture of seed 2 is runs/release_1.4_seed2.png.

## Not checked

The router variants of release 1.3 (no rip-up, alternate weights, port
regions) were not run on this netlist. `make tb-netlist-icarus` was not run.

# Release 1.2

Every full-size target was run on commit 66150c2 from a fresh clone of the
repository, with an empty build folder and its own empty HOME, on the
15-core machine with the targets side by side. Synthesis ran once first, so
that the targets that read its netlist did not start it twice. A first
candidate, 4712807, differed only in router2's weights and the run limit;
its seeds are in runs/margin_closure.md.

```
git clone <repository> 66150c2 && cd 66150c2
make synth
make -k -j4 pnr-seeds &  make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8" &
make schedule; make tb-smoke; make unit-luts; make tb-full
make tb-netlist && make tb-netlist-4state &  make -j3 tb-coverage
```

## What each printed

| Command | Time | Last lines |
|---|---|---|
| `make synth` | 2 min 51 s | 28,388 LUT4, 5,683 CCU2C, 44,694 TRELLIS_FF, 185 DP16KD, 144 MULT18X18D |
| `make schedule` | 28 s | `legal range of D: 11 to 19`, `D with at least one line or row of every slack: 12 to 18`, and for the crop sets `no run has a late line, an overrun or a port overlapping its next engine frame`, with `4:3 cut on port 0 alone, D = 18, +100/-50` as the one run with less than one row of some slack; runs/schedule/ unchanged |
| `make tb-smoke` | 7 s | `1924 control samples, 0 unknown`, `1 passed, 0 failed` |
| `make unit-luts` | 58 s | `sequencer and scheduler: 3787 to 3860 LUT4, +1.9%, limit +10%` |
| `make tb-full` | 28 min | `full: 30 passed, 0 failed`, `full-loss: 35`, `full-commit: 31`, `full-relock: 41`, `full-crop: 34`, `full-crop-d12: 34`, `full-crop-d18: 34`, `full-crop-port0: 35`, `full-early-30: 41`, `full-early-44: 41`, each with 0 failed |
| `make -j3 tb-coverage` | 30 min | every scenario passed, `line coverage of rtl/ 2201/2266 = 97.1%, meets the 90% target` |
| `make tb-netlist` | 25 min | `netlist: 24 passed, 0 failed`, 17.098 ms simulated in 1,094 s |
| `make tb-netlist-4state` | 25 min | `netlist: 12 passed, 0 failed`, 56,906 unknown-value checks, 0.094 ms simulated in 426 s after 17 minutes of iverilog |

In `make tb-full` every port of both channels matched the model bit-exactly,
with 0 overruns and LATE 0 on every port. Kept frames of the default sets
were 83.9% busy on channel 0 and 83.8% on channel 1 (BUSY 1,257,621 of
FRAME_CYCLES 1,499,775 and 1,500,075), as in release 1.1, and other frames
31.6%. The 4:3 cut on port 0 alone at D = 18 with both sources at +100 ppm
and the oscillator at -50 ppm gave 76.1% on both channels. In
`full-early-44` the frame before the early start was 44 lines short, and its
reading of 86.9% of that frame was set aside from the 85% check (README,
known issue 3). The early starts of 30 and 44 lines were taken as a loss,
with no real line of the cut frame after the early first active line, and
every port re-locked on the frame that the specification gives.

# Release 1.3

Release 1.3 is commit eee50ae. It holds the port read a clock ahead (line
and window state from registers, the band buffer's request stage and the
flywheel's limits in registers), the floorplan rule that keeps a LUT in the
region of the flip-flop whose DI it drives, the port logic free again, the
latency at the pins, the late-cut scenario and the final LATE read. Every
full-size target was run on it from a fresh clone, with an empty build
folder and its own empty HOME, on the 15-core machine with the targets side
by side and with the router variants of runs/routability_closure.md running
beside them. Synthesis ran once first.

```
git clone <repository> eee50ae && cd eee50ae
make synth
make -k -j4 pnr-seeds &  make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8" &
make schedule; make tb-smoke; make unit-luts
make tb-full &  make tb-netlist && make tb-netlist-4state &  make -j3 tb-coverage
make bit SEED=5
```

## What each printed

| Command | Time | Last lines |
|---|---|---|
| `make synth` | 3 min 10 s | 28,644 LUT4, 5,698 CCU2C, 45,672 TRELLIS_FF, 185 DP16KD, 144 MULT18X18D |
| `make schedule` | 34 s | `legal range of D: 11 to 19`, `D with at least one line or row of every slack: 12 to 18`, `no run has a late line, an overrun or a port overlapping its next engine frame`, with `4:3 cut on port 0 alone, D = 18, +100/-50` as the one run with less than one row of some slack; runs/schedule/ unchanged |
| `make tb-smoke` | 13 s | `1924 control samples, 0 unknown`, `1 passed, 0 failed` |
| `make unit-luts` | 80 s | `sequencer and scheduler: 3787 to 3873 LUT4, +2.3%, limit +10%` |
| `make tb-full` | 50 min | `full: 30 passed, 0 failed`, `full-loss: 35`, `full-commit: 31`, `full-relock: 41`, `full-crop: 34`, `full-crop-d12: 34`, `full-crop-d18: 34`, `full-crop-port0: 35`, `full-early-30: 41`, `full-early-44: 41`, each with 0 failed |
| `make -j3 tb-coverage` | 55 min | every scenario passed, `line coverage of rtl/ 2245/2310 = 97.2%, meets the 90% target` |
| `make tb-netlist` | 48 min | `netlist: 24 passed, 0 failed`, 17.098 ms simulated in 1,921 s, `ch0 frame start at the pins D + 16.43 to D + 16.75 pixel clocks`, `ch1 ... D + 16.09 to D + 16.09` |
| `make tb-netlist-4state` | 47 min (38 min of it compiling) | `netlist: 12 passed, 0 failed`, 56,906 unknown-value checks, 0.094 ms simulated in 525 s |
| `make bit SEED=5` | 2 s | build/scl_top.bit, 1,624,257 bytes |

The wall times are about twice those of release 1.2 because up to 19
nextpnr runs shared the machine with them. In `make tb-full` every port of
both channels matched the model bit-exactly, with 0 overruns and LATE 0 on
every port. Kept frames of the default sets were 83.9% busy on channel 0 and
83.8% on channel 1 (BUSY 1,257,621 of FRAME_CYCLES 1,500,075), other frames
31.6%, and the cuts 63.5%, 46.9% and 76.1%, the same as release 1.2. The
86.9% of `full-early-44` is the 44-line-short frame before its early start,
set aside as in release 1.2 (README, known issue 3).

## Place and route

| Command | Time | Last lines |
|---|---|---|
| `make -k -j4 pnr-seeds` | 150 min | `seed rule not met: committed seed3 misses, 0 of 3 others meet` |
| `make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8"` | 150 min | `seed rule not met: committed seed5 meets, 0 of 3 others meet` |

```
              target     seed3     seed1     seed2     seed4
src0_clk    148.5150         -         -         -    158.96
src1_clk    148.5150         -         -         -    159.49
clk_eng      90.0045         -         -         -    71.41*
clk_pix      74.2537         -         -         -     89.02
clk_reg      27.0013         -         -         -     88.68
hold        slack ns         -         -         -     0.090
crossings  margin ns         -         -         -      2.54
result                  misses    misses    misses    misses
seed3: misses, nextpnr stopped at the 150-minute limit

              target     seed5     seed6     seed7     seed8
src0_clk    148.5150    164.80         -         -         -
src1_clk    148.5150    181.23         -         -         -
clk_eng      90.0045     92.98         -         -         -
clk_pix      74.2537     88.94         -         -         -
clk_reg      27.0013     76.49         -         -         -
hold        slack ns     0.090         -         -         -
crossings  margin ns      2.51         -         -         -
result                   meets    misses    misses    misses
seed6: misses, nextpnr stopped at the 150-minute limit
```

Seeds 1, 2, 7 and 8 were stopped by hand after their overuse had passed
6,000 wires and was still growing (13,021, 12,703, 6,634 and 11,448 wires at
iterations 45, 38, 48 and 49), to free cores for the router variants. The
stop also ended the recipe before it wrote nextpnr's exit status, so the
table shows them as `no run`. Seed 4 ran the rip-up on five failing arcs from
iteration 77 to 1,500 with no overused wire and then finished with the engine
clock at 71.41 MHz. `make pnr` was not run, because after the committed seed
had stopped at the limit it would only have started seed 3 again. flow/check_pll.py
passed on seeds 4 and 5. The placement picture of seed 3 is
runs/release_1.3_seed3.png, and the causes and the variants are in
runs/routability_closure.md.
